# READ
plugin -i slang
read_slang tests/formal/lane_clock_gate.sv rtl/mps_clock_gate.sv tests/formal/mps_cordic_vec_reference.sv rtl/mps_cordic_vec.sv tests/formal/cordic_pair.sv --top cordic_pair --keep-hierarchy
proc

# The two units as flat modules, paired by their register names
flatten mps_cordic_vec_reference$cordic_pair.u_reference mps_cordic_vec$cordic_pair.u_unit
opt_clean
rename mps_cordic_vec_reference$cordic_pair.u_reference reference
rename mps_cordic_vec$cordic_pair.u_unit unit
equiv_make reference unit equiv
hierarchy -top equiv

# PROOF
# Each pair of registers takes the same next value whenever all pairs are equal, so the adders agree on
# every input
equiv_simple
equiv_struct
equiv_induct
equiv_status -assert
