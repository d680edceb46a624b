# TEST SIMULATIONS
# Shift, capture and reset benches on the netlists. Each run writes its file list and log into
# $(SIMS_DIR)/NAME and passes only on a zero exit together with the bench's own PASS line.
SIMS_DIR := $(BUILD)/sims
SIM_CPUS ?= 0-3
FINAL_NETLIST ?= $(BUILD)/layout/final.v
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_CHAINS ?= $(BUILD)/layout/scan_chains.txt

SIM_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v) \
             $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

SCAN_BENCH := tests/scan/scan_tb.sv
CAPTURE_BENCH := tests/capture/capture_tb.sv
XPROP_BENCH := tests/xprop/xprop_tb.sv

# $(call sim_bench,RUN,TOP,DESIGN FILES,PLUSARGS): compile and run one bench in $(SIMS_DIR)/RUN
define sim_bench
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not set, see tools/tools.mk"; exit 1; }
	@mkdir -p $(SIMS_DIR)/$(1)
	@printf '%s\n' $(SIM_MODELS) $(3) > $(SIMS_DIR)/$(1)/files.f
	@echo "$(1): $(2) on $(lastword $(filter-out %_tb.sv,$(3))), log in $(SIMS_DIR)/$(1)/sim.log"
	@start=$$(date +%s); status=0; \
	taskset -c $(SIM_CPUS) $(call SIM_RUN,$(SIMS_DIR)/$(1)/files.f,$(2),$(4)) >$(SIMS_DIR)/$(1)/sim.log 2>&1 || status=$$?; \
	grep -E '^(ERROR|FATAL|[A-Z]+ (PASS|FAIL))' $(SIMS_DIR)/$(1)/sim.log | head -n 20 || true; \
	echo "$(1): exit $$status, $$(( $$(date +%s) - start )) s" | tee $(SIMS_DIR)/$(1)/status.txt; \
	test $$status -eq 0 && grep -q '^[A-Z]* PASS' $(SIMS_DIR)/$(1)/sim.log
endef

# $(call sim_case,RUN,TOP,DESIGN FILES,PLUSARGS,EXPECTED): a damaged design must fail with the expected message
define sim_case
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not set, see tools/tools.mk"; exit 1; }
	@mkdir -p $(SIMS_DIR)/$(1)
	@printf '%s\n' $(SIM_MODELS) $(3) > $(SIMS_DIR)/$(1)/files.f
	@echo "$(1): $(2) on $(lastword $(filter-out %_tb.sv,$(3))), log in $(SIMS_DIR)/$(1)/sim.log"
	@status=0; \
	taskset -c $(SIM_CPUS) $(call SIM_RUN,$(SIMS_DIR)/$(1)/files.f,$(2),$(4)) >$(SIMS_DIR)/$(1)/sim.log 2>&1 || status=$$?; \
	grep -E '^(ERROR|FATAL|[A-Z]+ (PASS|FAIL))' $(SIMS_DIR)/$(1)/sim.log | head -n 4 || true; \
	if test $$status -ne 0 && grep -q '^[A-Z]* FAIL' $(SIMS_DIR)/$(1)/sim.log && grep -q '$(5)' $(SIMS_DIR)/$(1)/sim.log; \
	then echo "$(1): failed as expected"; else echo "$(1): exit $$status, without '$(5)'"; exit 1; fi
endef

.PHONY: sims sim-scan sim-capture sim-xprop sim-cases sim-resets sim-gates sim-gates-cases

sims: sim-scan sim-capture sim-xprop

# SCAN SHIFT
$(SIMS_DIR)/scan/lengths.txt: $(SCAN_CHAINS) $(SCAN_NETLIST) tests/scan/chain_lengths.py tests/cases/netlist.py
	mkdir -p $(dir $@)
	python3 tests/scan/chain_lengths.py $(SCAN_CHAINS) $(SCAN_NETLIST) $@ $(CHAIN_SPARES)

sim-scan: $(SIMS_DIR)/scan/lengths.txt $(SCAN_NETLIST) $(SCAN_BENCH)
	$(call sim_bench,scan,scan_tb,$(SCAN_NETLIST) $(SCAN_BENCH),+lengths=$<)

# CAPTURE PULSES
# The final netlist is taken as well once the layout has written it
# Capture pulses come at the speed grade's core period
CAPTURE_PERIOD := +core_period_ns=$(CORE_PERIOD_NS)
CAPTURE_RUNS := sim-capture-synth $(if $(wildcard $(FINAL_NETLIST)),sim-capture-final)

sim-capture: $(CAPTURE_RUNS)

sim-capture-synth: $(SYNTH_NETLIST) $(CAPTURE_BENCH)
	$(call sim_bench,capture_synth,capture_tb,$< $(CAPTURE_BENCH),$(CAPTURE_PERIOD))

# The final netlist also shows a gated bank per domain taking two pulses with its enable set and none with it
# cleared. Its patterns load the enable registers by shift, at the positions that the chain listing gives.
CAPTURE_LENGTHS := $(SIMS_DIR)/capture_final/lengths.txt
CAPTURE_PATTERN := $(SIMS_DIR)/capture_final/gate_pattern.txt
CAPTURE_LOADS := +lengths=$(CAPTURE_LENGTHS) +gate_pattern=$(CAPTURE_PATTERN)

$(CAPTURE_PATTERN) $(CAPTURE_LENGTHS) &: $(SCAN_CHAINS) $(FINAL_NETLIST) tests/capture/gate_pattern.py tests/cases/netlist.py
	mkdir -p $(dir $(CAPTURE_PATTERN))
	python3 tests/capture/gate_pattern.py $(SCAN_CHAINS) $(FINAL_NETLIST) $(CAPTURE_PATTERN) $(CAPTURE_LENGTHS)

sim-capture-final: $(FINAL_NETLIST) $(CAPTURE_BENCH) $(CAPTURE_PATTERN)
	$(call sim_bench,capture_final,capture_tb,$< $(CAPTURE_BENCH),-DGATED_BANKS $(CAPTURE_PERIOD) $(CAPTURE_LOADS))

# RESET FROM AN UNKNOWN START
XPROP_RUNS := sim-xprop-rtl sim-xprop-synth $(if $(wildcard $(FINAL_NETLIST)),sim-xprop-final)

sim-xprop: $(XPROP_RUNS)

sim-xprop-rtl: $(RTL_FILES) $(XPROP_BENCH)
	$(call sim_bench,xprop_rtl,xprop_tb,$(RTL_FILES) $(XPROP_BENCH))

sim-xprop-synth: $(SYNTH_NETLIST) $(XPROP_BENCH)
	$(call sim_bench,xprop_synth,xprop_tb,$< $(XPROP_BENCH))

sim-xprop-final: $(FINAL_NETLIST) $(XPROP_BENCH)
	$(call sim_bench,xprop_final,xprop_tb,$< $(XPROP_BENCH))

# RESETS FROM A RANDOM START
# The top-level bench's random_start run on the RTL, from a random two-state start of the design for
# each seed and once from an unknown start.
RESET_SEEDS ?= 1 2 3 4
TOP_BENCH := model/mps_model_pkg.sv $(RTL_FILES) tb/mps_tb.sv
RESET_RUNS := $(addprefix sim-resets-,$(RESET_SEEDS)) sim-resets-x

.PHONY: $(RESET_RUNS)
sim-resets: $(RESET_RUNS)

$(addprefix sim-resets-,$(RESET_SEEDS)): sim-resets-%: $(TOP_BENCH)
	$(call sim_bench,resets_$*,mps_tb,$(TOP_BENCH),$(SIM_FUNCTIONAL) $(call SIM_RANDOM_START,$*) +test=random_start +seed=$*)

sim-resets-x: $(TOP_BENCH)
	$(call sim_bench,resets_x,mps_tb,$(TOP_BENCH),$(SIM_FUNCTIONAL) +test=random_start)

# RING RESETS
# The ring-reset bench on the RTL, and on a copy whose node forwards frames that it did not frame from byte 0,
# where every run must print the bench's failure line
RING_BENCH := tb/ring_reset_tb.sv
RING_TESTS := inside boundary cut
RING_CASE := $(SIMS_DIR)/ring_case

.PHONY: sim-ring-reset sim-ring-reset-case $(addprefix sim-ring-reset-,$(RING_TESTS))
sim-ring-reset: $(addprefix sim-ring-reset-,$(RING_TESTS))

$(addprefix sim-ring-reset-,$(RING_TESTS)): sim-ring-reset-%: $(RTL_FILES) $(RING_BENCH)
	$(call sim_bench,ring_$*,mps_ring_reset_tb,$(RTL_FILES) $(RING_BENCH),$(SIM_FUNCTIONAL) +test=$* +period_ns=$(CORE_PERIOD_NS))

sim-ring-reset-case: $(RTL_FILES) $(RING_BENCH) tests/cases/ring_frame_unframed.patch
	rm -rf $(RING_CASE)
	mkdir -p $(RING_CASE)
	cp --parents $(RTL_FILES) $(RING_CASE)
	patch -d $(RING_CASE) -p1 --quiet <tests/cases/ring_frame_unframed.patch
	printf '%s\n' $(SIM_MODELS) $(addprefix $(RING_CASE)/,$(RTL_FILES)) $(RING_BENCH) >$(RING_CASE)/files.f
	for test in $(RING_TESTS); do \
	  taskset -c $(SIM_CPUS) $(call SIM_RUN,$(RING_CASE)/files.f,mps_ring_reset_tb,$(SIM_FUNCTIONAL) +test=$$test \
	      +period_ns=$(CORE_PERIOD_NS)) >$(RING_CASE)/$$test.log 2>&1 || true; \
	  grep -m1 '^BENCH FAIL' $(RING_CASE)/$$test.log || { echo "$$test: the damaged node passed"; exit 1; }; \
	  ! grep -q '^BENCH PASS' $(RING_CASE)/$$test.log || { echo "$$test: BENCH PASS on the damaged node"; exit 1; }; \
	done
	@echo "sim-ring-reset-case: every run failed as expected"

# CLOCK GATES
# One short bench for each unit with gated banks, tests/gating/UNIT_gate_tb.sv with top UNIT_gate_tb. The
# cases force the tested gate's enable on and then off, and each must fail.
GATE_UNITS := $(patsubst tests/gating/%_gate_tb.sv,%,$(sort $(wildcard tests/gating/*_gate_tb.sv)))
GATE_RUNS := $(addprefix sim-gates-,$(GATE_UNITS))
GATE_CASES := $(foreach unit,$(GATE_UNITS),sim-gates-case-$(unit)-on sim-gates-case-$(unit)-off)

.PHONY: $(GATE_RUNS) $(GATE_CASES)
sim-gates: $(GATE_RUNS)
	@test -n "$(GATE_UNITS)" || { echo "no gate bench under tests/gating"; exit 1; }

$(GATE_RUNS): sim-gates-%: $(RTL_FILES) tests/gating/%_gate_tb.sv
	$(call sim_bench,gates_$*,$*_gate_tb,$(RTL_FILES) tests/gating/$*_gate_tb.sv,)

sim-gates-cases: $(GATE_CASES)
	@test -n "$(GATE_UNITS)" || { echo "no gate bench under tests/gating"; exit 1; }

$(GATE_CASES): sim-gates-case-%: $(RTL_FILES)
	$(call sim_case,gates_case_$*,$(word 1,$(subst -, ,$*))_gate_tb,$(RTL_FILES) tests/gating/$(word 1,$(subst -, ,$*))_gate_tb.sv,+force_enable=$(word 2,$(subst -, ,$*)),GATES FAIL)

# GATE ENABLE DUTY
# The workload run with a probe bound into every clock gate, and the duty of each gate's enable weighted by
# the registers behind it in the synthesized netlist
GATE_DUTY_PROBE := tests/power/gate_duty.sv

.PHONY: gate-duty
gate-duty: $(TOP_BENCH) $(GATE_DUTY_PROBE) $(SYNTH_NETLIST) scripts/gate_duty.py
	$(call sim_bench,gate_duty,mps_tb,$(TOP_BENCH) $(GATE_DUTY_PROBE),$(SIM_FUNCTIONAL) +test=workload +period_ns=$(CORE_PERIOD_NS))
	python3 scripts/gate_duty.py $(SIMS_DIR)/gate_duty/sim.log $(SYNTH_NETLIST) | tee $(SIMS_DIR)/gate_duty/duty.txt

# DAMAGED DESIGNS
# Each check is shown to fail on a copy with one known fault. The scan cases need the stitched netlist.
CASES_DIR := $(SIMS_DIR)/cases

sim-cases: sim-case-scan sim-case-capture sim-case-capture-gates sim-case-xprop

sim-case-scan: $(SIMS_DIR)/scan/lengths.txt $(SCAN_NETLIST) $(SCAN_BENCH)
	mkdir -p $(CASES_DIR)
	python3 tests/cases/break_chain.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(CASES_DIR)/chain_swap.v --mode swap
	$(call sim_case,case_chain_swap,scan_tb,$(CASES_DIR)/chain_swap.v $(SCAN_BENCH),+lengths=$<,pattern reaches scan_out\[5\] after)
	python3 tests/cases/break_chain.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(CASES_DIR)/chain_cut.v --mode cut
	$(call sim_case,case_chain_cut,scan_tb,$(CASES_DIR)/chain_cut.v $(SCAN_BENCH),+lengths=$<,pattern never reaches scan_out\[5\])

sim-case-capture: $(SYNTH_NETLIST) $(CAPTURE_BENCH)
	mkdir -p $(CASES_DIR)
	python3 tests/cases/occ_fault.py $< $(CASES_DIR)/occ_pulses.v --domain afe --fault pulses
	$(call sim_case,case_occ_pulses,capture_tb,$(CASES_DIR)/occ_pulses.v $(CAPTURE_BENCH),$(CAPTURE_PERIOD),afe root: 3 pulses in capture)
	python3 tests/cases/occ_fault.py $< $(CASES_DIR)/occ_select.v --domain afe --fault select
	$(call sim_case,case_occ_select,capture_tb,$(CASES_DIR)/occ_select.v $(CAPTURE_BENCH),$(CAPTURE_PERIOD),afe root: 2 pulses in capture)
	python3 tests/cases/occ_fault.py $< $(CASES_DIR)/occ_latch.v --domain core --fault latch
	$(call sim_case,case_occ_latch,capture_tb,$(CASES_DIR)/occ_latch.v $(CAPTURE_BENCH),$(CAPTURE_PERIOD),core root: pulse of)
	python3 tests/cases/gate_bypass.py $< $(CASES_DIR)/read_gate_bypass.v --gate u_mixer.u_gate_read0.u_gate
	$(call sim_case,case_read_gate_bypass,capture_tb,$(CASES_DIR)/read_gate_bypass.v $(CAPTURE_BENCH),$(CAPTURE_PERIOD),u_buf0: 2 B_CLK and 2 edge-register pulses)

# The gated banks need the final netlist, whose chains load their enables: a bypassed gate, and a pattern whose
# enable registers are loaded inverted
sim-case-capture-gates: $(FINAL_NETLIST) $(CAPTURE_BENCH) $(CAPTURE_PATTERN)
	mkdir -p $(CASES_DIR)
	python3 tests/cases/gate_bypass.py $< $(CASES_DIR)/gate_bypass.v --gate u_mixer.u_gate_word.u_gate
	$(call sim_case,case_gate_bypass,capture_tb,$(CASES_DIR)/gate_bypass.v $(CAPTURE_BENCH),-DGATED_BANKS $(CAPTURE_PERIOD) $(CAPTURE_LOADS),core bank root: 2 pulses in capture, expected 0)
	python3 tests/capture/gate_pattern.py $(SCAN_CHAINS) $< $(CASES_DIR)/gate_pattern_inverted.txt $(CASES_DIR)/gate_pattern_lengths.txt --invert
	$(call sim_case,case_gate_pattern,capture_tb,$< $(CAPTURE_BENCH),-DGATED_BANKS $(CAPTURE_PERIOD) +lengths=$(CASES_DIR)/gate_pattern_lengths.txt +gate_pattern=$(CASES_DIR)/gate_pattern_inverted.txt,core bank root: 0 pulses in capture, expected 2)

sim-case-xprop: $(SYNTH_NETLIST) $(XPROP_BENCH)
	mkdir -p $(CASES_DIR)
	python3 tests/cases/reset_tie.py $< $(CASES_DIR)/reset_tie.v --port freq_valid
	$(call sim_case,case_reset_tie,xprop_tb,$(CASES_DIR)/reset_tie.v $(XPROP_BENCH),,freq_valid is x)

# BUFFER READ PROOF
# The mixer alone from any register state: each read gate opens on every other edge, and the edge registers of a
# buffer take exactly the word that it launched two edges before. The cover task shows that a launch and its capture
# are reached. The case runs the proof on a copy whose gates take their phase from the word counter, and must fail.
FORMAL_DIR := $(BUILD)/formal
READS_PROOF := tests/formal/mixer_reads.sby
READS_FILES := $(READS_PROOF) tests/formal/mixer_reads.sv tests/formal/sg13g2_slgcp_1.sv rtl/mps_sync.sv \
               rtl/mps_clock_gate.sv rtl/mps_csa_tree.sv rtl/mps_mixer_lane.sv rtl/mps_mixer.sv
READS_CASE := $(FORMAL_DIR)/case

.PHONY: prove-reads prove-reads-case

prove-reads: $(READS_FILES)
	mkdir -p $(FORMAL_DIR)
	taskset -c $(SIM_CPUS) sby -f --prefix $(FORMAL_DIR)/mixer_reads $(READS_PROOF) >$(FORMAL_DIR)/mixer_reads.log 2>&1 || true
	grep -h -E 'summary: engine|DONE' $(FORMAL_DIR)/mixer_reads.log
	grep -q '^PASS' $(FORMAL_DIR)/mixer_reads_prove/status
	grep -q '^PASS' $(FORMAL_DIR)/mixer_reads_cover/status

prove-reads-case: $(READS_FILES) tests/cases/read_phase_word.patch
	rm -rf $(READS_CASE)
	mkdir -p $(READS_CASE)
	cp --parents $(READS_FILES) $(READS_CASE)
	patch -d $(READS_CASE) -p1 --quiet <tests/cases/read_phase_word.patch
	cd $(READS_CASE) && taskset -c $(SIM_CPUS) sby -f -d proof $(READS_PROOF) prove >proof.log 2>&1 || true
	grep -h -E 'Assert failed|DONE' $(READS_CASE)/proof.log | head -n 4
	if grep -q '^FAIL' $(READS_CASE)/proof/status; then echo "prove-reads-case: failed as expected"; \
	else echo "prove-reads-case: the proof did not fail"; exit 1; fi

# MIXER LANE PROOF
# The lane against its reference, which resolves the accumulators in the loop, by induction over registers
# and nets paired by name. The case must fail with the accumulator's carry vector unshifted.
FORMAL_CPUS ?= $(SIM_CPUS)
LANE_PROOF := tests/formal/lane.ys
LANE_PROOF_FILES := $(LANE_PROOF) tests/formal/lane_clock_gate.sv tests/formal/mps_mixer_lane_reference.sv \
                    tests/formal/lane_pair.sv rtl/mps_clock_gate.sv rtl/mps_csa_tree.sv \
                    rtl/mps_mixer_lane.sv

.PHONY: prove-lane prove-lane-case

prove-lane: $(LANE_PROOF_FILES)
	mkdir -p $(FORMAL_DIR)
	status=0; taskset -c $(FORMAL_CPUS) yosys -q -l $(FORMAL_DIR)/lane.log $(LANE_PROOF) >/dev/null 2>&1 || status=$$?; \
	grep -E -A2 '^Found [0-9]+ .equiv cells|ERROR' $(FORMAL_DIR)/lane.log || true; \
	echo "prove-lane: exit $$status, log in $(FORMAL_DIR)/lane.log"; \
	test $$status -eq 0 && grep -q 'Equivalence successfully proven' $(FORMAL_DIR)/lane.log

prove-lane-case: $(LANE_PROOF_FILES) tests/cases/lane_carry_unshifted.patch
	rm -rf $(FORMAL_DIR)/lane_case
	mkdir -p $(FORMAL_DIR)/lane_case
	cp --parents $(LANE_PROOF_FILES) $(FORMAL_DIR)/lane_case
	patch -d $(FORMAL_DIR)/lane_case -p1 --quiet <tests/cases/lane_carry_unshifted.patch
	cd $(FORMAL_DIR)/lane_case; status=0; \
	taskset -c $(FORMAL_CPUS) yosys -q -l lane.log $(LANE_PROOF) >/dev/null 2>&1 || status=$$?; \
	grep -E -A2 '^Found [0-9]+ .equiv cells|ERROR' lane.log || true; \
	if test $$status -ne 0 && grep -q 'unproven .equiv cells' lane.log; then echo "prove-lane-case: failed as expected"; \
	else echo "prove-lane-case: exit $$status, expected unproven cells"; exit 1; fi

# CORDIC PROOF
# The carry-select CORDIC against its ripple-carry reference, register by register. The case must fail with the
# upper sum's carry in dropped.
CORDIC_PROOF := tests/formal/cordic.ys
CORDIC_PROOF_FILES := $(CORDIC_PROOF) tests/formal/lane_clock_gate.sv tests/formal/mps_cordic_vec_reference.sv \
                      tests/formal/cordic_pair.sv rtl/mps_clock_gate.sv rtl/mps_cordic_vec.sv

.PHONY: prove-cordic prove-cordic-case

prove-cordic: $(CORDIC_PROOF_FILES)
	mkdir -p $(FORMAL_DIR)
	status=0; taskset -c $(FORMAL_CPUS) yosys -q -l $(FORMAL_DIR)/cordic.log $(CORDIC_PROOF) >/dev/null 2>&1 || status=$$?; \
	grep -E -A2 '^Found [0-9]+ .equiv cells|ERROR' $(FORMAL_DIR)/cordic.log || true; \
	echo "prove-cordic: exit $$status, log in $(FORMAL_DIR)/cordic.log"; \
	test $$status -eq 0 && grep -q 'Equivalence successfully proven' $(FORMAL_DIR)/cordic.log

prove-cordic-case: $(CORDIC_PROOF_FILES) tests/cases/cordic_carry_dropped.patch
	rm -rf $(FORMAL_DIR)/cordic_case
	mkdir -p $(FORMAL_DIR)/cordic_case
	cp --parents $(CORDIC_PROOF_FILES) $(FORMAL_DIR)/cordic_case
	patch -d $(FORMAL_DIR)/cordic_case -p1 --quiet <tests/cases/cordic_carry_dropped.patch
	cd $(FORMAL_DIR)/cordic_case; status=0; \
	taskset -c $(FORMAL_CPUS) yosys -q -l cordic.log $(CORDIC_PROOF) >/dev/null 2>&1 || status=$$?; \
	grep -E -A2 '^Found [0-9]+ .equiv cells|ERROR' cordic.log || true; \
	if test $$status -ne 0 && grep -q 'unproven .equiv cells' cordic.log; then echo "prove-cordic-case: failed as expected"; \
	else echo "prove-cordic-case: exit $$status, expected unproven cells"; exit 1; fi
