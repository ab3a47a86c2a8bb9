TB_BUILD := $(BUILD)/tb
TB_FILES := tb/l1d_tb_pkg.sv tb/l1d_tb_random.sv tb/l1d_tb_request.sv tb/l1d_ref_write.sv \
  tb/l1d_ref_row.sv tb/l1d_ref_model.sv tb/l1d_tb_l2.sv tb/l1d_tb.sv tb/l1d_tb_bubble.sv
TB_INCLUDES := tb/l1d_tb_release_cases.sv tb/l1d_tb_slice_cases.sv
TB_MODELS := $(wildcard tb/models/*.v)
TB_RTL ?= $(RTL_FILES)
TB_RUNS := tests/cases/bench_runs.txt
TB_BIN := $(TB_BUILD)/obj/Vl1d_tb
TB_TIMEOUT ?= 120
TB_JOBS ?= 4

.PHONY: test bench tb-build

tb-build: $(TB_BIN)

$(TB_BIN): $(TB_FILES) $(TB_INCLUDES) $(TB_MODELS) $(TB_RTL) rtl/common.f rtl/slice.f rtl/release.f rtl/top.f tb/tb.mk
	@mkdir -p $(TB_BUILD)
	verilator --binary --timing -j $(TB_JOBS) --build-jobs $(TB_JOBS) -Itb -Wno-fatal -Wno-lint -Wno-style \
	  --top-module l1d_tb -Mdir $(TB_BUILD)/obj -o Vl1d_tb \
	  $(TB_MODELS) $(TB_RTL) $(TB_FILES) > $(TB_BUILD)/build.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(TB_BUILD)/build.log; exit 1; }

# a run is named after its plusargs, and passes when it exits cleanly, shows no failure
# and ends with BENCH PASS before the simulator's own closing report
define tb_run_one
name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
log=$(TB_BUILD)/logs/$$name.log; \
start=$$(date +%s.%N); \
if [ ! -x $(TB_BIN) ]; then echo "the bench is not built" > $$log; rc=127; \
else timeout $(TB_TIMEOUT) $(TB_BIN) $$args +period_ns=1 > $$log 2>&1; rc=$$?; fi; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
last=$$(grep -vE '^- |^FIGURE |^[[:space:]]*$$' $$log | tail -n 1); \
if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|%Fatal' $$log; then \
  verdict=PASS; \
else \
  verdict=FAIL; \
fi; \
printf '%s %s (exit %s, %.1f s)\n' $$verdict $$name $$rc $$seconds
endef

test:
	@mkdir -p $(TB_BUILD)/logs
	@$(MAKE) --no-print-directory tb-build || true
	@passed=0; failed=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  line=$$( $(tb_run_one) ); echo "$$line"; \
	  case "$$line" in PASS*) passed=$$((passed + 1));; *) failed=$$((failed + 1));; esac; \
	done < $(TB_RUNS); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

bench: tb-build
	@mkdir -p $(TB_BUILD)/logs
	@args="$(RUN)"; case "$$args" in +*) ;; *) args="+test=$$args";; esac; \
	line=$$( $(tb_run_one) ); \
	grep -E 'ERROR|FIGURE|BENCH' $(TB_BUILD)/logs/$$(echo "$$args" | sed 's/^+//; s/ +/,/g').log | head -n 40; \
	echo "$$line"; \
	case "$$line" in PASS*) ;; *) exit 1;; esac
