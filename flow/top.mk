# Keta-MRP top level: synthesis, floorplan, placement and early sign-off

TOP_WORK ?= build/keta_mrp
TOP_CORES ?= 4

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

top_work = $(abspath $(TOP_WORK))
TOP_ORFS = $(checkout_save) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/keta_mrp/config.mk \
	WORK_HOME=$(top_work) \
	RESULTS_DIR=$(top_work) \
	LOG_DIR=$(top_work)/logs \
	REPORTS_DIR=$(top_work)/reports \
	OBJECTS_DIR=$(top_work)/objects \
	NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS="$(TOP_DONT_USE)" \
	$(if $(SLICE_ABSTRACT),SLICE_ABSTRACT=$(abspath $(SLICE_ABSTRACT)))

.PHONY: top-netlist top-synth top-floorplan top-place top-timing top-picture top-cts top-grt top-route top-final top-report top-route-repair top-route-repair-grt top-route-repair-drt top-route-taps top-early top-check top-check-bad top-feed-points top-clean

# The netlist alone needs no slice abstract, which the database does.
top-netlist:
	$(TOP_ORFS) $(top_work)/1_2_yosys.v

top-synth:
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

# timing at both corners, Vt mix and a picture of the placed top
top-timing:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/keta_mrp/report_place.tcl RUN_LOG_NAME_STEM=report_place

top-cts: top-place
	$(TOP_ORFS) cts

top-grt: top-cts
	$(TOP_ORFS) grt

top-route: top-grt
	$(TOP_ORFS) route

top-final: top-route
	$(TOP_ORFS) finish

# timing, clocks and area of one stage's database, a corner a session, for
# example make top-report TOP_STAGE=5_1_grt. A routed stage also writes its
# SPEF for each corner.
TOP_STAGE ?= 6_final
top-report:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/keta_mrp/report_stage.tcl RUN_LOG_NAME_STEM=report_$(TOP_STAGE)_WC CORNERS=WC TOP_STAGE=$(TOP_STAGE)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/keta_mrp/report_stage.tcl RUN_LOG_NAME_STEM=report_$(TOP_STAGE)_BC CORNERS=BC TOP_STAGE=$(TOP_STAGE)

# A repair round on a routed database: the clock balanced again and timing
# repaired on extracted parasitics, then the changed nets routed again. The
# detailed router's own database is kept as 5_2_route_unrepaired.odb, and
# the round writes 5_2_route.odb, so the flow's last steps follow it.
top-route-repair:
	$(MAKE) --no-print-directory top-route-repair-grt
	$(MAKE) --no-print-directory top-route-repair-drt

# the round up to the incremental global route of the changed nets
top-route-repair-grt:
	test -f $(TOP_WORK)/5_2_route_unrepaired.odb || cp $(TOP_WORK)/5_2_route.odb $(TOP_WORK)/5_2_route_unrepaired.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/keta_mrp/route_repair_spef.tcl RUN_LOG_NAME_STEM=5_2_route_repair_spef \
	  TOP_REPAIR_INPUT=5_2_route_unrepaired.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/keta_mrp/route_repair_run.tcl RUN_LOG_NAME_STEM=5_2_route_repair \
	  TOP_REPAIR_INPUT=5_2_route_unrepaired.odb

# the detailed route of the round's changed nets, on the round's database;
# with TOP_UNWIRE_ALL=1 every net of the round's database is routed again
top-route-repair-drt:
	flow/route_repair_drt.sh '$(TOP_ORFS)' $(top_work)/logs

# The trunk slot rows' taps on a routed database of a floorplan that had
# none (route_taps.tcl). The router's own database is kept as
# 5_2_route_untapped.odb.
top-route-taps:
	test -f $(TOP_WORK)/5_2_route_untapped.odb || cp $(TOP_WORK)/5_2_route.odb $(TOP_WORK)/5_2_route_untapped.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/keta_mrp/route_taps.tcl RUN_LOG_NAME_STEM=5_2_route_taps \
	  TOP_TAPS_INPUT=5_2_route_untapped.odb

# One flow step again without its dependencies, for example
# top-step-3_5_place_dp after a change to the detailed placement settings.
top-step-%:
	$(TOP_ORFS) do-$*

# early sign-off on the placed database, or on the netlist before placement
TOP_EARLY_INPUT = $(firstword $(wildcard $(TOP_WORK)/3_place.odb) $(TOP_WORK)/1_2_yosys.v)
top-early:
	signoff run signoff/keta_mrp.toml -D build=$(TOP_WORK) \
	  $(if $(SLICE_ABSTRACT),-D slice=$(SLICE_ABSTRACT)) --early $(TOP_EARLY_INPUT)

# floorplan and scan targets of the placed top
top-check:
	openroad -no_init -exit -python flow/check_top_floorplan.py \
	  --config flow/keta_mrp/config.mk --placed $(TOP_WORK)/3_place.odb

# The committed bad case must fail the check.
top-check-bad:
	@if python3 flow/check_top_floorplan.py --facts tests/cases/top_floorplan_bad.json; then \
	  echo "check_top_floorplan passed a bad floorplan"; exit 1; \
	else \
	  echo "check_top_floorplan failed the bad floorplan, as it must"; \
	fi

# The APB reset in the running core, from the RTL and the functional
# constraints: the core reads its synchronizer through one flop on clk, and
# its paths from the pin are bounded at one clk period.
APB_RESET_WORK := build/apb_reset
APB_RESET_KIT = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
APB_RESET_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# $(call apb_reset_netlist,folder,RTL files)
define apb_reset_netlist
mkdir -p $(1)
yosys -q -l $(1)/yosys.log -p "\
  read_liberty -lib $(APB_RESET_KIT)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib; \
  read_liberty -lib $(APB_RESET_KIT)/fakeram_256x128.lib; \
  read_slang --top keta_mrp --blackboxed-module mrp_slice --blackboxed-module ICGx1_ASAP7_75t_R \
    --blackboxed-module fakeram_256x128 $(2); \
  setattr -unset init; hierarchy -top keta_mrp; proc; flatten; write_json $(1)/keta_mrp.json"
endef

.PHONY: apb-reset-check apb-reset-check-bad

apb-reset-check:
	$(call apb_reset_netlist,$(APB_RESET_WORK),$(APB_RESET_RTL))
	python3 flow/check_apb_reset.py --netlist $(APB_RESET_WORK)/keta_mrp.json --sdc constraints/keta_mrp_func.sdc

# The bad case starts an access on the synchronizer's output itself and drops
# the core's bound from the constraints, in copies in the build folder. Each
# fault must fail on its own line.
apb-reset-check-bad:
	mkdir -p $(APB_RESET_WORK)/bad
	sed 's/& apb_rst_seen_n & !config_busy/\& apb_rst_on_core_n \& !config_busy/' rtl/mrp_regs_core.sv > $(APB_RESET_WORK)/bad/mrp_regs_core.sv
	test "$$(grep -c 'apb_rst_on_core_n & !config_busy' $(APB_RESET_WORK)/bad/mrp_regs_core.sv)" = 1
	grep -v -e '-from \[get_ports apb_rst_n\] -to \[get_clocks clk\]' constraints/keta_mrp_func.sdc > $(APB_RESET_WORK)/bad/keta_mrp_func.sdc
	test "$$(diff constraints/keta_mrp_func.sdc $(APB_RESET_WORK)/bad/keta_mrp_func.sdc | grep -c '^<')" = 1
	$(call apb_reset_netlist,$(APB_RESET_WORK)/bad,$(filter-out rtl/mrp_regs_core.sv,$(APB_RESET_RTL)) $(APB_RESET_WORK)/bad/mrp_regs_core.sv)
	@python3 flow/check_apb_reset.py --netlist $(APB_RESET_WORK)/bad/keta_mrp.json \
	  --sdc $(APB_RESET_WORK)/bad/keta_mrp_func.sdc > $(APB_RESET_WORK)/bad/check.log; \
	status=$$?; cat $(APB_RESET_WORK)/bad/check.log; \
	if [ $$status -ne 0 ] && grep -q "^check_apb_reset: 2 failed$$" $(APB_RESET_WORK)/bad/check.log; then \
	  echo "check_apb_reset failed both faults of the bad case, as it must"; \
	else \
	  echo "check_apb_reset did not fail both faults of the bad case"; exit 1; \
	fi

# picture of the placed top, without the power grid; TOP_PICTURE_STAGE=6_final
# gives the routed top's (reports/6_final.png)
TOP_PICTURE_STAGE ?= 3_place
top_picture_file = $(if $(filter 3_place,$(TOP_PICTURE_STAGE)),place,$(TOP_PICTURE_STAGE))
top-picture:
	QT_QPA_PLATFORM=offscreen TOP_PICTURE_DB=$(top_work)/$(TOP_PICTURE_STAGE).odb TOP_PICTURE=$(top_work)/reports/$(top_picture_file).png \
	  openroad -no_init -exit -no_splash flow/keta_mrp/picture.tcl

# power sources for signoff/keta_mrp.toml, from the grid as built
top-feed-points:
	TOP_FEED_POINTS=$(TOP_WORK)/feed_points.toml openroad -no_init -exit -no_splash \
	  -db $(TOP_WORK)/2_floorplan.odb flow/keta_mrp/feed_points.tcl
	cat $(TOP_WORK)/feed_points.toml

top-clean:
	rm -rf $(TOP_WORK)
