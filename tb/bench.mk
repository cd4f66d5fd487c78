# Testbench build and runs: make -f tb/bench.mk bench, or bench-one RUN=limits

BENCH_DIR := build/tb
BENCH_BIN := $(BENCH_DIR)/obj/wicklow_icb_tb
BENCH_RTL := $(filter-out rtl/wicklow_icb.sv,$(wildcard rtl/*.sv)) rtl/wicklow_icb.sv
BENCH_TB := tb/icb_tb_pkg.sv tb/icb_engine.sv tb/icb_fabric.sv tb/icb_axil_master.sv \
            tb/icb_scoreboard.sv tb/wicklow_icb_tb.sv
BENCH_MODELS := tb/models/fakeram_models.sv tb/models/asap7_cells.sv

# internal cover points, RTL only
BENCH_PROBES := tb/icb_probes.sv
BENCH_RUNS := workload latency contain errors limits short order reset_core reset_csr reset_both regs random one_bank group_promise

# Runs that fail on the frozen RTL. Each still runs and prints its verdict, and
# make bench fails if one of them passes, so that the listing is removed.
BENCH_MISSES :=
BENCH_SEED ?= 1

# BENCH_RESET=2 starts every variable and memory from random values
BENCH_RESET ?= 0

# The sign-off runs pass +period_ns last, so the project's runs do the same
bench_args = +test=$(1) $(if $(filter random,$(1)),+seed=$(BENCH_SEED)) +period_ns=1

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS) $(BENCH_PROBES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal --build-jobs 3 \
	  --x-assign unique --x-initial unique --output-split 20000 -CFLAGS -O1 \
	  --top-module wicklow_icb_tb -Mdir $(BENCH_DIR)/obj -o wicklow_icb_tb +define+ICB_PROBES \
	  $(BENCH_MODELS) $(BENCH_TB) $(BENCH_PROBES) $(BENCH_RTL) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

.PHONY: bench bench-one
bench: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(BENCH_BIN) +verilator+rand+reset+$(BENCH_RESET) $(call bench_args,$$run) > $(BENCH_DIR)/$$run.log 2>&1; \
	  verdict=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1); \
	  printf '%-12s %s\n' $$run "$$verdict"; \
	  grep '^FIGURE' $(BENCH_DIR)/$$run.log || true; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	for run in $(BENCH_MISSES); do \
	  $(BENCH_BIN) +verilator+rand+reset+$(BENCH_RESET) $(call bench_args,$$run) > $(BENCH_DIR)/$$run.log 2>&1; \
	  verdict=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1); \
	  printf '%-12s %s (listed miss)\n' $$run "$$verdict"; \
	  grep -m 1 '^BENCH FAIL: cycle' $(BENCH_DIR)/$$run.log || true; \
	  [ "$$verdict" != "BENCH PASS" ] || { echo "$$run passes: remove it from BENCH_MISSES"; failed=1; }; \
	done; \
	$(MAKE) --no-print-directory bench-cover || failed=1; \
	exit $$failed

# cover points of every run, and their sums
.PHONY: bench-cover
bench-cover:
	@for run in $(BENCH_RUNS) $(BENCH_MISSES); do \
	  grep -q '^COVER read_bank_only_free [0-9]' $(BENCH_DIR)/$$run.log || { echo "bench-cover: no cover counts in $$run.log"; exit 1; }; \
	done
	@for run in $(BENCH_RUNS) $(BENCH_MISSES); do \
	  grep '^COVER ' $(BENCH_DIR)/$$run.log | sed "s/^/$$run /"; \
	done | awk '{ count[$$1, $$3] = $$4; total[$$3] += $$4; if (!($$3 in seen)) { seen[$$3] = 1; names[++n] = $$3 } \
	              if (!($$1 in runseen)) { runseen[$$1] = 1; runs[++r] = $$1 } } \
	  END { if (n == 0) exit 1; \
	        printf "%-12s", "cover"; for (i = 1; i <= n; i++) printf " %s", names[i]; printf "\n"; \
	        for (j = 1; j <= r; j++) { printf "%-12s", runs[j]; for (i = 1; i <= n; i++) printf " %*d", length(names[i]), count[runs[j], names[i]]; printf "\n" } \
	        printf "%-12s", "total"; for (i = 1; i <= n; i++) printf " %*d", length(names[i]), total[names[i]]; printf "\n" }'

bench-one: $(BENCH_BIN)
	$(BENCH_BIN) +verilator+rand+reset+$(BENCH_RESET) $(call bench_args,$(RUN)) | tee $(BENCH_DIR)/$(RUN).log | grep -v '^- '
	@[ "$$(grep -v '^- ' $(BENCH_DIR)/$(RUN).log | tail -1)" = "BENCH PASS" ]
