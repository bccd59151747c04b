# flow targets

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
SLICE_BUILD ?= build/mrp_slice

# The platform sets DONT_USE_CELLS itself, so the whole list goes on ORFS's
# command line. DFFHQx4 has no scan twin.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Every flow run first saves the checkout's content hashes and dates into
# build/, so that a checkout laid anew over a kept build folder can give its
# unchanged files their dates back (make checkout-restore) and a stage is
# redone only where an input's content changed (flow/checkout_times.py).
checkout_save = python3 $(CURDIR)/flow/checkout_times.py save > /dev/null &&

.PHONY: checkout-save checkout-restore checkout-check
checkout-save checkout-restore checkout-check:
	python3 flow/checkout_times.py $(patsubst checkout-%,%,$@)

slice_work = $(abspath $(SLICE_BUILD))
slice_orfs = $(checkout_save) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/mrp_slice/config.mk \
  WORK_HOME=$(slice_work) \
  RESULTS_DIR=$(slice_work) \
  LOG_DIR=$(slice_work)/logs \
  REPORTS_DIR=$(slice_work)/reports \
  OBJECTS_DIR=$(slice_work)/objects \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(SLICE_DONT_USE)'

# slice stages
.PHONY: slice-synth slice-floorplan slice-place slice-legal slice-timing slice-abstract
slice-synth:
	$(slice_orfs) synth

slice-floorplan: slice-synth
	$(slice_orfs) floorplan

slice-place: slice-floorplan
	$(slice_orfs) 3_3_place_gp

slice-legal: slice-place
	$(slice_orfs) place

slice-timing: slice-legal
	$(slice_orfs) run RUN_SCRIPT=$(CURDIR)/flow/mrp_slice/report_place.tcl RUN_LOG_NAME_STEM=report_place

.PHONY: slice-cts slice-grt slice-route slice-final slice-report slice-final-abstract
slice-cts: slice-legal
	$(slice_orfs) cts

slice-grt: slice-cts
	$(slice_orfs) grt

slice-route: slice-grt
	$(slice_orfs) route

slice-final: slice-route
	$(slice_orfs) finish

# ECO on the routed slice: it writes 6_1_fill.odb, and the final report and
# GDS are made again from it. Not part of slice-final, since its detailed
# routing does not yet keep the untouched nets' wires (runs/slice-route-4).

.PHONY: slice-eco
slice-eco: $(SLICE_BUILD)/logs/7_eco.log

$(SLICE_BUILD)/logs/7_eco.log: $(SLICE_BUILD)/5_route.odb flow/mrp_slice/eco.tcl
	$(slice_orfs) run RUN_SCRIPT=$(CURDIR)/flow/mrp_slice/eco.tcl RUN_LOG_NAME_STEM=7_eco_run
	@if grep -q '^\[ERROR\|^Error' $(SLICE_BUILD)/logs/7_eco_run.log; then echo "slice-eco: the ECO failed"; exit 1; fi
	$(slice_orfs) do-6_report do-gds
	cp $(SLICE_BUILD)/logs/7_eco_run.log $@

# timing, clock arrival and area of one stage's database, a corner a session,
# for example make slice-report SLICE_STAGE=5_1_grt
SLICE_STAGE ?= 6_final
slice-report:
	$(slice_orfs) run RUN_SCRIPT=$(CURDIR)/flow/mrp_slice/report_stage.tcl RUN_LOG_NAME_STEM=report_$(SLICE_STAGE)_slow CORNERS=slow SLICE_STAGE=$(SLICE_STAGE)
	$(slice_orfs) run RUN_SCRIPT=$(CURDIR)/flow/mrp_slice/report_stage.tcl RUN_LOG_NAME_STEM=report_$(SLICE_STAGE)_fast CORNERS=fast SLICE_STAGE=$(SLICE_STAGE)

# Each corner's Liberty is written in a session of its own, so that the fast
# view does not take the slow corner's clock-to-output. CI writes the views
# from the placed slice, and the top's release takes them from the routed one.
define slice_abstract_views
	$(slice_orfs) run RUN_SCRIPT=$(CURDIR)/flow/mrp_slice/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow CORNERS=slow SLICE_ABSTRACT_FROM=$(1)
	$(slice_orfs) run RUN_SCRIPT=$(CURDIR)/flow/mrp_slice/abstract.tcl RUN_LOG_NAME_STEM=abstract_typ CORNERS=typ SLICE_ABSTRACT_FROM=$(1)
	$(slice_orfs) run RUN_SCRIPT=$(CURDIR)/flow/mrp_slice/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast CORNERS=fast SLICE_ABSTRACT_FROM=$(1)
endef

slice-abstract: slice-legal
	$(call slice_abstract_views,3_place)

slice-final-abstract: slice-final
	$(call slice_abstract_views,6_final)

# slice checks
.PHONY: slice-early slice-check slice-check-bad
slice-early: slice-place
	signoff run signoff/mrp_slice.toml --early $(SLICE_BUILD)/3_3_place_gp.odb

slice-check: slice-place
	openroad -no_init -exit -python flow/check_floorplan.py \
	  --config flow/mrp_slice/config.mk --floorplan $(SLICE_BUILD)/2_floorplan.odb --placed $(SLICE_BUILD)/3_3_place_gp.odb

# the same targets on the final database, where the Vt mix counts
.PHONY: slice-check-final
slice-check-final: slice-final
	openroad -no_init -exit -python flow/check_floorplan.py \
	  --config flow/mrp_slice/config.mk --floorplan $(SLICE_BUILD)/2_floorplan.odb --placed $(SLICE_BUILD)/6_final.odb

# The committed bad case must fail the check.
slice-check-bad:
	@if python3 flow/check_floorplan.py --facts tests/cases/floorplan_bad.json; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	  echo "check_floorplan failed the bad floorplan, as it must"; \
	fi

# picture of the placed slice, without the power grid
.PHONY: slice-picture
slice-picture:
	QT_QPA_PLATFORM=offscreen SLICE_PICTURE_DB=$(SLICE_BUILD)/3_place.odb SLICE_PICTURE=$(SLICE_BUILD)/reports/place.png \
	  openroad -no_init -exit -no_splash flow/mrp_slice/picture.tcl

# The README's pictures are these two, scaled down.
.PHONY: pictures
pictures: slice-picture top-picture
	convert $(SLICE_BUILD)/reports/place.png -resize 360x doc/images/mrp_slice_placed.png
	convert build/keta_mrp/reports/place.png -resize 720x doc/images/keta_mrp_placed.png
