# Sign-off of both levels from a clean checkout: each level to GDS, signoff
# at every level in every mode, and the project's own checks

SIGNOFF_WORK ?= build/signoff

.PHONY: signoff signoff-slice signoff-top signoff-own

# Every part runs, and the target fails after them if any failed.
signoff:
	@failed=""; \
	for part in signoff-slice signoff-top signoff-own; do \
	  $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every part ran; the verdicts are in $(SIGNOFF_WORK)/*/report.json"

signoff-slice: slice-final slice-final-abstract
	signoff run signoff/mrp_slice.toml --out $(SIGNOFF_WORK)/mrp_slice

# The top reads the routed slice's views, which slice-final-abstract writes
# into the slice's build folder.
signoff-top: slice-final-abstract top-final
	signoff run signoff/keta_mrp.toml --out $(SIGNOFF_WORK)/keta_mrp

# floorplan, Vt and pin targets of both levels, flat timing on the sign-off
# netlists and parasitics, the four-state reset run
signoff-own:
	@failed=""; \
	for check in slice-check-final top-check-final top-targets-final flat-timing four-state; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-own: failed:$$failed"; exit 1; fi

.PHONY: top-check-final top-targets-final
top-check-final:
	openroad -no_init -exit -python flow/check_top_floorplan.py \
	  --config flow/keta_mrp/config.mk --placed $(TOP_WORK)/6_final.odb

top-targets-final:
	$(MAKE) --no-print-directory top-targets FLAT_TOP_DB=$(TOP_WORK)/6_final.odb
