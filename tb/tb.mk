# Keta-MRP testbench: build with Verilator and run every test into build/tb

TB_BUILD := build/tb
TB_THREADS := 4
TB_PERIOD := 1.25
PLATFORM_VERILOG := /opt/orfs/flow/platforms/asap7/verilog

TB_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TB_FILES := tb/mrp_tb_model.sv tb/mrp_tb_engine.sv tb/keta_mrp_tb.sv
TB_TESTS := workload latency burst long_list room results_stall spill busy registers resets vectors mixed
TB_ARGS :=

# The kit's fakeram ORs new data into the old word, so the bench runs on a copy that overwrites.
$(TB_BUILD)/fakeram_256x128.v: $(PLATFORM_VERILOG)/fakeram_256x128.v
	mkdir -p $(TB_BUILD)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

$(TB_BUILD)/obj/keta_mrp_tb: $(TB_RTL) $(TB_FILES) $(TB_BUILD)/fakeram_256x128.v
	verilator --binary --timing -j $(TB_THREADS) --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
	  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module keta_mrp_tb --Mdir $(TB_BUILD)/obj -o keta_mrp_tb \
	  $(TB_BUILD)/fakeram_256x128.v \
	  $(PLATFORM_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(TB_RTL) $(TB_FILES) > $(TB_BUILD)/build.log 2>&1 || (tail -30 $(TB_BUILD)/build.log; false)

.PHONY: bench bench-build
bench-build: $(TB_BUILD)/obj/keta_mrp_tb

bench: bench-build
	@status=0; for test in $(TB_TESTS); do \
	  start=$$(date +%s.%N); \
	  $(TB_BUILD)/obj/keta_mrp_tb +verilator+seed+1 +test=$$test $(TB_ARGS) +period_ns=$(TB_PERIOD) > $(TB_BUILD)/$$test.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(TB_BUILD)/$$test.log | tail -1); \
	  [ -n "$$verdict" ] || verdict="no verdict"; \
	  printf '%-14s %6.1f s  %s\n' $$test $$(echo "$$end - $$start" | bc) "$$verdict"; \
	  grep '^FIGURE' $(TB_BUILD)/$$test.log || true; \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; exit $$status

# The sequence run takes about 90 minutes, so it stays out of the twelve.
.PHONY: bench-long
bench-long:
	$(MAKE) --no-print-directory bench TB_TESTS=sequence

# Lists matched in any order, one run a seed outside the twelve (TB_ARGS=+oldest for the in-order check).
ORDER_SEEDS := 1 2 3 4

.PHONY: bench-order
bench-order: bench-build
	@status=0; logs=""; for seed in $(ORDER_SEEDS); do \
	  tag=$$(echo "$(TB_ARGS)" | tr -cd 'a-z0-9_'); \
	  log=$(TB_BUILD)/order$${tag:+-$$tag}-$$seed.log; \
	  logs="$$logs $$log"; \
	  start=$$(date +%s.%N); \
	  $(TB_BUILD)/obj/keta_mrp_tb +verilator+seed+$$seed +test=order +seed=$$seed $(TB_ARGS) +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  [ -n "$$verdict" ] || verdict="no verdict"; \
	  printf 'order seed %-3s %6.1f s  %s\n' $$seed $$(echo "$$end - $$start" | bc) "$$verdict"; \
	  grep -E '^order: in the|^order: [0-9]+ of|^FIGURE' $$log || true; \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	cat $$logs | awk '/^order: in the [0-9]+-cycle window/ {split($$4, window, "-"); cycles += window[1]; results += $$6; runs++} \
	  END {if (cycles) printf "order: %.1f results per 1000 cycles over %d seeds\n", 1000 * results / cycles, runs}'; \
	exit $$status
