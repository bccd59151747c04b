# Gate-level scan shift through every chain, and the four-state reset run, into build/gate_sim

GATE_BUILD := build/gate_sim
GATE_THREADS := 3
GATE_SEED := 1
GATE_KIT = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog
GATE_CELLS = $(addprefix $(GATE_KIT)/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
GATE_SEQ = $(GATE_KIT)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The routed 6_final.odb replaces the placed databases once it exists.
SCAN_SLICE_DB ?= $(firstword $(wildcard build/mrp_slice/6_final.odb) build/mrp_slice/3_place.odb)
SCAN_TOP_DB ?= $(firstword $(wildcard build/keta_mrp/6_final.odb) build/keta_mrp/3_place.odb)

# Icarus runs the kit's models as they are, in four states: about five
# minutes on the slice and 72 on the top. Verilator runs the top in about 30
# (nearly all of it compiling), with tb/scan/cells_seq.v in place of the
# kit's sequential models. SCAN_TOP_SIM=icarus gives the four-state run.
SCAN_SLICE_SIM ?= icarus
SCAN_TOP_SIM ?= verilator
SCAN_TIMEOUT ?= 3600

# netlist and traced chains of one database
# $(call scan_trace,folder,database,module)
define scan_trace
mkdir -p $(1)
test -f $(2) || { echo "no database $(2)"; exit 1; }
SCAN_DB=$(2) SCAN_CHAINS=$(1)/chains.txt SCAN_NETLIST=$(1)/$(3).v \
  openroad -no_init -exit -threads 1 tb/scan/write_netlist.tcl > $(1)/trace.log 2>&1 || { tail -20 $(1)/trace.log; exit 1; }
grep '^Scan chain' $(1)/trace.log
# The kit's models are RVT only. LVT and SLVT cells have the same functions.
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(1)/$(3).v > $(1)/$(3)_sim.v
endef

# $(call scan_icarus,folder,defines,netlists)
define scan_icarus
iverilog -g2012 -I$(1) $(2) -s scan_tb -o $(1)/scan_tb.vvp tb/scan/scan_tb.sv $(3) \
  $(GATE_CELLS) $(GATE_SEQ) tb/scan/fakeram_256x128.v > $(1)/build.log 2>&1 || { grep -v sorry $(1)/build.log | tail -20; exit 1; }
timeout $(SCAN_TIMEOUT) vvp -n $(1)/scan_tb.vvp > $(1)/scan.log 2>&1 || echo "scan bench exit status $$?" >> $(1)/scan.log
endef

# Verilator is two-state: flops start random (seed fixed), so a stage that
# does not load from scan_in shows up as a wrong bit rather than an X.
# $(call scan_verilator,folder,defines,netlists)
define scan_verilator
verilator --binary --timing -j $(GATE_THREADS) --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  --x-initial unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0" \
  -I$(1) $(2) --top-module scan_tb --Mdir $(1)/obj -o scan_tb tb/scan/scan_tb.sv $(3) \
  $(GATE_CELLS) $(GATE_KIT)/stdcell/dff.v tb/scan/cells_seq.v $(GATE_KIT)/fakeram_256x128.v \
  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
timeout $(SCAN_TIMEOUT) $(1)/obj/scan_tb +verilator+seed+$(GATE_SEED) +verilator+rand+reset+2 \
  > $(1)/scan.log 2>&1 || echo "scan bench exit status $$?" >> $(1)/scan.log
endef

# $(call scan_verdict,folder)
define scan_verdict
grep -E '^SCAN (chain|port|ERROR)' $(1)/scan.log | head -40
grep -qx 'SCAN PASS' $(1)/scan.log || { tail -3 $(1)/scan.log; echo "scan shift failed, see $(1)/scan.log"; exit 1; }
echo "scan shift passed, see $(1)/scan.log"
endef

# A bad netlist is checked against the good database's chains, and the bench
# must say FAIL. A crash or a time-out does not count.
# $(call scan_bad,case)
define scan_bad
mkdir -p $(GATE_BUILD)/bad_$(1)
cp $(GATE_BUILD)/slice/scan_chains.svh $(GATE_BUILD)/bad_$(1)/
SCAN_DB=$(SCAN_SLICE_DB) SCAN_BAD=$(1) SCAN_NETLIST=$(GATE_BUILD)/bad_$(1)/mrp_slice.v \
  openroad -no_init -exit -threads 1 tb/scan/bad_netlist.tcl > $(GATE_BUILD)/bad_$(1)/bad.log 2>&1 || { tail -20 $(GATE_BUILD)/bad_$(1)/bad.log; exit 1; }
grep -E '^(Bypassed|Swapped)' $(GATE_BUILD)/bad_$(1)/bad.log
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(GATE_BUILD)/bad_$(1)/mrp_slice.v > $(GATE_BUILD)/bad_$(1)/mrp_slice_sim.v
$(call scan_$(SCAN_SLICE_SIM),$(GATE_BUILD)/bad_$(1),,$(GATE_BUILD)/bad_$(1)/mrp_slice_sim.v)
grep -m4 '^SCAN ERROR' $(GATE_BUILD)/bad_$(1)/scan.log || true
if grep -qx 'SCAN PASS' $(GATE_BUILD)/bad_$(1)/scan.log; then echo "the scan bench passed the $(1) netlist"; exit 1; fi
grep -qx 'SCAN FAIL' $(GATE_BUILD)/bad_$(1)/scan.log || { echo "no verdict on the $(1) netlist"; exit 1; }
echo "the scan bench failed the $(1) netlist, as it must"
endef

.PHONY: scan-trace-slice scan-sim-slice scan-sim-top scan-sim-bad four-state four-state-bad

scan-trace-slice:
	$(call scan_trace,$(GATE_BUILD)/slice,$(SCAN_SLICE_DB),mrp_slice)
	python3 tb/scan/make_bench.py --chains $(GATE_BUILD)/slice/chains.txt \
	  --netlist $(GATE_BUILD)/slice/mrp_slice.v --top mrp_slice --out $(GATE_BUILD)/slice/scan_chains.svh

scan-sim-slice: scan-trace-slice
	$(call scan_$(SCAN_SLICE_SIM),$(GATE_BUILD)/slice,,$(GATE_BUILD)/slice/mrp_slice_sim.v)
	$(call scan_verdict,$(GATE_BUILD)/slice)

# The slices are boxed in the top's database, so the slice's netlist and
# chains fill them in.
scan-sim-top: scan-trace-slice
	$(call scan_trace,$(GATE_BUILD)/top,$(SCAN_TOP_DB),keta_mrp)
	python3 tb/scan/make_bench.py --chains $(GATE_BUILD)/top/chains.txt --block-chains $(GATE_BUILD)/slice/chains.txt \
	  --netlist $(GATE_BUILD)/top/keta_mrp.v --netlist $(GATE_BUILD)/slice/mrp_slice.v \
	  --top keta_mrp --out $(GATE_BUILD)/top/scan_chains.svh
	$(call scan_$(SCAN_TOP_SIM),$(GATE_BUILD)/top,-DSCAN_TOP,$(GATE_BUILD)/top/keta_mrp_sim.v $(GATE_BUILD)/slice/mrp_slice_sim.v)
	$(call scan_verdict,$(GATE_BUILD)/top)

scan-sim-bad: scan-trace-slice
	$(call scan_bad,bypass)
	$(call scan_bad,swap)

# four-state reset run on the RTL
FOUR_STATE_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# $(call four_state_run,folder,sources)
define four_state_run
iverilog -g2012 -s four_state_tb -o $(1)/four_state.vvp tb/four_state/four_state_tb.sv $(2) \
  tb/scan/fakeram_256x128.v $(GATE_SEQ) > $(1)/build.log 2>&1 || { grep -v sorry $(1)/build.log | tail -20; exit 1; }
timeout 600 vvp -n $(1)/four_state.vvp > $(1)/four_state.log 2>&1 || echo "four-state bench exit status $$?" >> $(1)/four_state.log
grep -E '^FOUR-STATE' $(1)/four_state.log | head -24
endef

four-state:
	mkdir -p $(GATE_BUILD)/four_state
	$(call four_state_run,$(GATE_BUILD)/four_state,$(FOUR_STATE_RTL))
	grep -qx 'FOUR-STATE PASS' $(GATE_BUILD)/four_state/four_state.log

# The bad case takes rst_n away from the core's reset synchronizer, in a copy
# of the top in the build folder.
four-state-bad:
	mkdir -p $(GATE_BUILD)/four_state_bad
	sed "s/\.rst_in_n  (rst_n),/.rst_in_n  (1'b1),/" rtl/keta_mrp.sv > $(GATE_BUILD)/four_state_bad/keta_mrp.sv
	test "$$(grep -c "rst_in_n  (1'b1)" $(GATE_BUILD)/four_state_bad/keta_mrp.sv)" = 1
	$(call four_state_run,$(GATE_BUILD)/four_state_bad,$(filter-out rtl/keta_mrp.sv,$(FOUR_STATE_RTL)) $(GATE_BUILD)/four_state_bad/keta_mrp.sv)
	@if grep -qx 'FOUR-STATE PASS' $(GATE_BUILD)/four_state_bad/four_state.log; then \
	  echo "the four-state bench passed without the core reset"; exit 1; \
	fi
	grep -qx 'FOUR-STATE FAIL' $(GATE_BUILD)/four_state_bad/four_state.log
	@echo "the four-state bench failed without the core reset, as it must"
