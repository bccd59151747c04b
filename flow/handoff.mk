# Hand-off views of the routed top and its slice

HANDOFF_DIR ?= build/handoff
HANDOFF_SLICE ?= $(SLICE_ABSTRACT)

SLICE_NETLIST ?= $(firstword $(wildcard $(HANDOFF_SLICE)/mrp_slice.v $(HANDOFF_SLICE)/6_final.v) $(HANDOFF_SLICE)/mrp_slice.v)

# destination:source, one pair a view
# The kit has one set of extraction rules, so the two SPEF of the top differ
# only in their header.
handoff_views = \
  keta_mrp.gds:$(TOP_WORK)/6_final.gds \
  keta_mrp.v:$(TOP_WORK)/6_final.v \
  keta_mrp_slow.spef:$(TOP_WORK)/6_final_WC.spef \
  keta_mrp_fast.spef:$(TOP_WORK)/6_final_BC.spef \
  keta_mrp_func.sdc:constraints/keta_mrp_func.sdc \
  keta_mrp_shift.sdc:constraints/keta_mrp_shift.sdc \
  mrp_slice.lef:$(HANDOFF_SLICE)/mrp_slice.lef \
  mrp_slice_slow.lib:$(HANDOFF_SLICE)/mrp_slice_slow.lib \
  mrp_slice_typ.lib:$(HANDOFF_SLICE)/mrp_slice_typ.lib \
  mrp_slice_fast.lib:$(HANDOFF_SLICE)/mrp_slice_fast.lib \
  mrp_slice.v:$(SLICE_NETLIST) \
  mrp_slice.spef:$(HANDOFF_SLICE)/6_final.spef \
  mrp_slice_func.sdc:constraints/mrp_slice_func.sdc \
  mrp_slice_shift.sdc:constraints/mrp_slice_shift.sdc

# Every view must be there before anything is copied.
.PHONY: handoff
handoff:
	@if [ -z "$(HANDOFF_SLICE)" ]; then echo "handoff: give SLICE_ABSTRACT"; exit 1; fi
	@missing=0; \
	for pair in $(handoff_views); do \
	  source=$${pair#*:}; \
	  if [ ! -s "$$source" ]; then echo "handoff: missing $$source"; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then exit 1; fi
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	@for pair in $(handoff_views); do \
	  cp -v "$${pair#*:}" "$(HANDOFF_DIR)/$${pair%%:*}" || exit 1; \
	done
