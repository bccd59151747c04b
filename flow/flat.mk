# Flat timing of keta_mrp with every slice in context, and the top's own targets

FLAT_WORK ?= build/flat
FLAT_THREADS ?= 2
FLAT_TRIAL ?= 0

# sign-off's netlists and parasitics of both levels
FLAT_TOP_NETLIST ?= build/signoff/keta_mrp/layout/final.v
FLAT_SLICE_NETLIST ?= build/signoff/mrp_slice/layout/final.v
FLAT_TOP_SPEF_SLOW ?= build/signoff/keta_mrp/parasitics/SS.spef
FLAT_TOP_SPEF_FAST ?= build/signoff/keta_mrp/parasitics/FF.spef
FLAT_SLICE_SPEF_SLOW ?= build/signoff/mrp_slice/parasitics/SS.spef
FLAT_SLICE_SPEF_FAST ?= build/signoff/mrp_slice/parasitics/FF.spef

# placed databases for a trial ahead of sign-off
FLAT_TOP_DB ?= $(TOP_WORK)/3_place.odb
FLAT_SLICE_DB ?= $(SLICE_BUILD)/3_place.odb

flat_spef_top.slow = $(FLAT_TOP_SPEF_SLOW)
flat_spef_top.fast = $(FLAT_TOP_SPEF_FAST)
flat_spef_slice.slow = $(FLAT_SLICE_SPEF_SLOW)
flat_spef_slice.fast = $(FLAT_SLICE_SPEF_FAST)
flat_lib_corner.slow = WC
flat_lib_corner.fast = BC

# The platform's Liberty list of a corner, as the top's flow reads it, and the SRAM's only view.
flat_libs = $$($(MAKE) -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/keta_mrp/config.mk \
  print-$(flat_lib_corner.$(1))_NLDM_LIB_FILES 2>/dev/null | sed -n 's/^[A-Z_]*: //p') \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# One sta session: $(1) the mode, $(2) the corner, and for a bad case
# $(3) budgets in place of the slice's and $(4) a report folder of its own.
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(or $(4),$(FLAT_WORK)/$(1)_$(2)) FLAT_TRIAL=$(FLAT_TRIAL) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  FLAT_TOP_SPEF=$(flat_spef_top.$(2)) FLAT_SLICE_SPEF=$(flat_spef_slice.$(2)) \
  FLAT_SDC=constraints/keta_mrp_$(1).sdc FLAT_LIBS="$(call flat_libs,$(2))" \
  FLAT_BUDGETS="$(if $(3),$(3),$$(python3 flow/flat/slice_budgets.py signoff/mrp_slice.toml $(1)))" \
  sta -no_init -no_splash -exit -threads $(FLAT_THREADS) flow/flat/flat_timing.tcl

.PHONY: flat-timing flat-netlists flat-trial flat-check-bad flat-bad-case top-targets top-targets-bad

# Setup at SS and hold at both corners, in both modes, a session each. Every
# session runs, and the target fails after them if any failed.
flat-timing:
	@failed=0; \
	for session in func_slow func_fast shift_slow shift_fast; do \
	  $(MAKE) --no-print-directory flat-timing-$$session || failed=$$((failed + 1)); \
	done; \
	for session in func_slow func_fast shift_slow shift_fast; do \
	  echo "=== $$session"; cat $(FLAT_WORK)/$$session/summary.txt; grep -m1 '^Error' $(FLAT_WORK)/$$session.log; \
	done; \
	echo "flat-timing: $$failed of 4 sessions failed"; \
	[ $$failed -eq 0 ]

flat-timing-%:
	@mkdir -p $(FLAT_WORK)/$*
	@echo "flat timing $(subst _, ,$*), log $(FLAT_WORK)/$*.log"
	@start=$$SECONDS; status=0; \
	$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) > $(FLAT_WORK)/$*.log 2>&1 || status=$$?; \
	echo "flat timing $*: exit $$status after $$((SECONDS - start)) s"; \
	exit $$status

# netlists of the placed levels, for a trial without parasitics
$(FLAT_WORK)/keta_mrp.v: $(FLAT_TOP_DB)
	mkdir -p $(FLAT_WORK)
	FLAT_DB=$< FLAT_NETLIST=$@ openroad -no_init -no_splash -exit -threads $(FLAT_THREADS) flow/flat/write_netlist.tcl

$(FLAT_WORK)/mrp_slice.v: $(FLAT_SLICE_DB)
	mkdir -p $(FLAT_WORK)
	FLAT_DB=$< FLAT_NETLIST=$@ openroad -no_init -no_splash -exit -threads $(FLAT_THREADS) flow/flat/write_netlist.tcl

flat-netlists: $(FLAT_WORK)/keta_mrp.v $(FLAT_WORK)/mrp_slice.v

flat-trial: flat-netlists
	$(MAKE) --no-print-directory flat-timing FLAT_TRIAL=1 \
	  FLAT_TOP_NETLIST=$(FLAT_WORK)/keta_mrp.v FLAT_SLICE_NETLIST=$(FLAT_WORK)/mrp_slice.v

# Bad inputs must stop the flat run: parasitics missing outside a trial, a
# missing netlist, a slice netlist that does not define the slice, and
# budgets that no arrival can meet. All run in func at SS on the trial's
# netlists.
flat-check-bad: flat-netlists
	@$(MAKE) --no-print-directory flat-bad-case CASE=no_spef EXPECT='no parasitics at' \
	  FLAT_TRIAL=0 FLAT_TOP_SPEF_SLOW=$(FLAT_WORK)/missing.spef
	@$(MAKE) --no-print-directory flat-bad-case CASE=no_netlist EXPECT='FLAT_TOP_NETLIST .* is missing' \
	  FLAT_TRIAL=1 FLAT_TOP_NETLIST=$(FLAT_WORK)/missing.v
	@$(MAKE) --no-print-directory flat-bad-case CASE=unlinked EXPECT='is not linked to the netlist of mrp_slice' \
	  FLAT_TRIAL=1 FLAT_SLICE_NETLIST=$(FLAT_WORK)/keta_mrp.v
	@$(MAKE) --no-print-directory flat-bad-case CASE=budgets EXPECT='slice budget checks violated' \
	  FLAT_TRIAL=1 FLAT_BAD_BUDGETS='0.5 0.0 0.0 1.25 0.008 0.03'

flat-bad-case: FLAT_TOP_NETLIST = $(FLAT_WORK)/keta_mrp.v
flat-bad-case: FLAT_SLICE_NETLIST = $(FLAT_WORK)/mrp_slice.v
flat-bad-case:
	@mkdir -p $(FLAT_WORK)/bad_$(CASE)
	@if $(call flat_session,func,slow,$(FLAT_BAD_BUDGETS),$(FLAT_WORK)/bad_$(CASE)) > $(FLAT_WORK)/bad_$(CASE).log 2>&1; then \
	  echo "flat_timing passed the bad case $(CASE)"; exit 1; \
	elif grep -q -e "$(EXPECT)" $(FLAT_WORK)/bad_$(CASE).log; then \
	  echo "flat_timing failed the bad case $(CASE), as it must: $$(grep -m1 -e "$(EXPECT)" $(FLAT_WORK)/bad_$(CASE).log)"; \
	else \
	  echo "flat_timing failed the bad case $(CASE) for another reason ($(FLAT_WORK)/bad_$(CASE).log)"; exit 1; \
	fi

# the top's SLVT share and the slice pins in every instance
top-targets:
	openroad -no_init -no_splash -exit -python flow/check_top_targets.py --placed $(FLAT_TOP_DB)

# The committed bad case holds four faults, and each must fail on its own line.
top-targets-bad:
	@mkdir -p $(FLAT_WORK)
	@python3 flow/check_top_targets.py --facts tests/cases/top_targets_bad.json > $(FLAT_WORK)/top_targets_bad.log; \
	status=$$?; cat $(FLAT_WORK)/top_targets_bad.log; \
	if [ $$status -ne 0 ] && grep -q "^check_top_targets: 4 failed$$" $(FLAT_WORK)/top_targets_bad.log; then \
	  echo "check_top_targets failed all four faults of the bad case, as it must"; \
	else \
	  echo "check_top_targets did not fail the four faults of the bad case"; exit 1; \
	fi
