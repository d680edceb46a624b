[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 8
multiclock on

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
plugin -i slang
read_slang --no-implicit-memories --ignore-assertions --top mps_mixer sg13g2_slgcp_1.sv mps_sync.sv mps_clock_gate.sv mps_csa_tree.sv mps_mixer_lane.sv mps_mixer.sv
hierarchy -top mps_mixer
proc
expose mps_mixer/buf_edge0 mps_mixer/buf_edge1 mps_mixer/buf_edge2 mps_mixer/buf_edge3 mps_mixer/read_enable
read_verilog -sv -formal mixer_reads.sv
prep -top mixer_reads

[files]
tests/formal/sg13g2_slgcp_1.sv
tests/formal/mixer_reads.sv
rtl/mps_sync.sv
rtl/mps_clock_gate.sv
rtl/mps_csa_tree.sv
rtl/mps_mixer_lane.sv
rtl/mps_mixer.sv
