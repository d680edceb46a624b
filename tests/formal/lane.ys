# READ
plugin -i slang
read_slang tests/formal/lane_clock_gate.sv rtl/mps_clock_gate.sv rtl/mps_csa_tree.sv tests/formal/mps_mixer_lane_reference.sv rtl/mps_mixer_lane.sv tests/formal/lane_pair.sv --top lane_pair --keep-hierarchy
proc

# The two lanes as flat modules, paired by their signal names
flatten mps_mixer_lane_reference$lane_pair.u_reference mps_mixer_lane$lane_pair.u_lane
opt_clean
rename mps_mixer_lane_reference$lane_pair.u_reference reference
rename mps_mixer_lane$lane_pair.u_lane lane
equiv_make reference lane equiv
hierarchy -top equiv

# PROOF
# Every paired register and net, the gated clocks among them, is shown equal in the next cycle once all are
# equal in this one. acc_i and acc_q pair the old registers with the new lane's resolved outputs.
equiv_simple -seq 2
equiv_struct
equiv_induct -seq 2
equiv_status -assert
