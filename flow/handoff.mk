HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
RESULTS := $(HANDOFF)/results
CHECK_LOGS := $(HANDOFF)/logs

# the levels' final stages that the views are taken from; make handoff packs them as they stand,
# and make signoff builds them first
HANDOFF_FROM ?= $(BUILD)
SIGNOFF_JOBS ?= 4
# the top's run comes after every build step, with only the flat checks beside it
SIGNOFF_JOBS.l1d_top ?= 8

.PHONY: handoff signoff top-built check-targets check-scripts-bad

# hand-off views of one level, each timing model in a session of its own
define handoff_view
	@echo "handoff $(1) $*"
	@LEVEL=$* BUILD_DIR=$(HANDOFF) VIEWS_DIR=$(HANDOFF) DB=$(HANDOFF_FROM)/$*/6_final.odb SPEF=$(HANDOFF_FROM)/$*/6_final.spef \
	  VIEW=$(1) OUT=$(2) openroad -exit -no_init -threads 2 flow/lib/views.tcl > $(HANDOFF)/logs/$*_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$*_$(1).log; exit 1; }

endef

handoff-%:
	@mkdir -p $(HANDOFF)/logs
	@for file in 6_final.odb 6_final.gds 6_final.v 6_final.spef; do \
	  test -f $(HANDOFF_FROM)/$*/$$file || { echo "$(HANDOFF_FROM)/$*/$$file is missing"; exit 1; }; \
	done
	cp $(HANDOFF_FROM)/$*/6_final.gds $(HANDOFF)/$*.gds
	cp $(HANDOFF_FROM)/$*/6_final.v $(HANDOFF)/$*.v
	cp $(HANDOFF_FROM)/$*/6_final.spef $(HANDOFF)/$*.spef
	cp constraints/$*.func.sdc $(HANDOFF)/$*.func.sdc
	cp constraints/$*.shift.sdc $(HANDOFF)/$*.shift.sdc
	$(call handoff_view,lef,$(HANDOFF)/$*.lef)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,$(corner),$(HANDOFF)/$*_$(corner).lib))

# the top's timing models read the partitions' own
handoff-l1d_top: handoff-l1d_slice handoff-l1d_release

handoff: $(addprefix handoff-,$(FLOW_LEVELS))

# the project's own sign-off checks, each of which records its verdict; a check whose log must
# also hold a line names its pattern
define record
	@mkdir -p $(RESULTS) $(CHECK_LOGS)
	@if $(2) > $(CHECK_LOGS)/$(1).log 2>&1 && grep -q '$(or $(3),.)' $(CHECK_LOGS)/$(1).log; then \
	  echo "PASS $(1)" > $(RESULTS)/$(1); \
	else \
	  echo "FAIL $(1)" > $(RESULTS)/$(1); tail -5 $(CHECK_LOGS)/$(1).log; exit 1; \
	fi
endef

# signoff exits 0 on an open verdict too, so only its PASS line passes here; each run writes its
# figures to runs/signoff.csv
check-signoff-%:
	$(call record,check-signoff-$*,signoff run signoff/$*.toml --out $(BUILD)/signoff/$*_full -j $(or $(SIGNOFF_JOBS.$*),$(SIGNOFF_JOBS)) --record,^SIGNOFF PASS)

check-scan-%:
	$(call record,check-scan-$*,$(MAKE) scan-shift-$*,^SCAN PASS)

check-reset-%:
	$(call record,check-reset-$*,tclsh scripts/reset_sim.tcl $* $(HANDOFF)/reset/$*,^RESET PASS)

check-flat-%:
	$(call record,check-flat-$*,LEVEL=l1d_top MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	  OUT=$(HANDOFF)/flat sta -exit -threads 2 scripts/flat_timing.tcl,^FLAT PASS)

check-targets:
	$(call record,check-targets,openroad -exit -no_init -threads 1 scripts/check_targets.tcl,^TARGETS PASS)

PARTITION_CHECKS := $(foreach level,$(PARTITIONS),check-signoff-$(level) check-scan-$(level) check-reset-$(level))
TOP_CHECKS := check-signoff-l1d_top check-scan-l1d_top check-reset-l1d_top \
  check-flat-func-slow check-flat-func-fast check-flat-shift-slow check-flat-shift-fast
SIGNOFF_CHECKS := $(PARTITION_CHECKS) $(TOP_CHECKS) check-targets

# every level from the checkout to GDS: the partitions side by side (6 and 4 threads, 6 and 8 to
# route), then the top on their routed views, while the partitions' checks and hand-off views run
# beside the top's flow; the top's checks follow it, and the targets check, which reads every
# level's sign-off reports, comes last. A failed build step stops the run, and every check runs
# whatever the others gave.
signoff:
	$(MAKE) -j 2 final-l1d_slice final-l1d_release
	$(MAKE) views-l1d_slice views-l1d_release VIEW_STAGE=6_final
	rm -rf $(RESULTS) $(HANDOFF)/top_built
	-$(MAKE) -j 3 -k top-built handoff-l1d_slice handoff-l1d_release $(PARTITION_CHECKS) VIEW_STAGE=6_final
	@test -f $(HANDOFF)/top_built || { echo "the top's flow stopped"; exit 1; }
	$(MAKE) handoff-l1d_top
	-$(MAKE) -j 3 -k $(TOP_CHECKS) VIEW_STAGE=6_final
	-$(MAKE) check-targets VIEW_STAGE=6_final
	@for check in $(SIGNOFF_CHECKS); do \
	  cat $(RESULTS)/$$check 2>/dev/null || echo "FAIL $$check (no result)"; \
	done | tee $(HANDOFF)/results.txt
	@! grep -q '^FAIL' $(HANDOFF)/results.txt

# the top's flow inside make signoff, marked once it has a final stage
top-built:
	$(MAKE) final-l1d_top VIEW_STAGE=6_final
	@mkdir -p $(HANDOFF)
	touch $(HANDOFF)/top_built

# each bad input in tests/cases must fail its check with the failure that it names, on the
# slice's final stage
CASES := $(BUILD)/scripts/cases
check-scripts-bad:
	@mkdir -p $(CASES)
	@for case in $(wildcard tests/cases/reset_* tests/cases/flat_* tests/cases/targets_* tests/cases/scan_*); do \
	  name=$$(basename $${case%.*}); \
	  expect=$$(sed -n -e 's/^\(#\|\/\/\) expect: //p' -e 's/^ *"expect": "\(.*\)",$$/\1/p' $$case); \
	  test -n "$$expect" || { echo "$$case names no expected failure"; exit 1; }; \
	  case $$(basename $$case) in \
	    reset_*) RESET_NETLISTS=$$case tclsh scripts/reset_sim.tcl l1d_slice $(CASES)/$$name ;; \
	    flat_*) LEVEL=l1d_slice MODE=shift CORNER=slow OUT=$(CASES)/$$name LEVELS_DIR=$(HANDOFF_FROM) CASE=$$case \
	      sta -exit -threads 2 scripts/flat_timing.tcl ;; \
	    targets_*.tcl) mkdir -p $(CASES)/$$name/l1d_slice \
	      && cp $(HANDOFF_FROM)/l1d_slice/2_floorplan.odb $(CASES)/$$name/l1d_slice/ \
	      && LEVEL=l1d_slice BUILD_DIR=$(CASES)/$$name DB=$(HANDOFF_FROM)/l1d_slice/6_final.odb CASE=$$case \
	        OUT=$(CASES)/$$name/l1d_slice/6_final.odb openroad -exit -no_init -threads 1 flow/lib/edit_case.tcl \
	      && LEVELS_DIR=$(CASES)/$$name openroad -exit -no_init -threads 1 scripts/check_targets.tcl ;; \
	    targets_*.json) mkdir -p $(CASES)/$$name/l1d_slice_full && cp $$case $(CASES)/$$name/l1d_slice_full/report.json \
	      && LEVELS_DIR=$(HANDOFF_FROM) SIGNOFF_DIR=$(CASES)/$$name openroad -exit -no_init -threads 1 scripts/check_targets.tcl ;; \
	    scan_*) tclsh scripts/scan_shift.tcl $(HANDOFF_FROM)/l1d_slice/6_final.v $$case $(CASES)/$$name ;; \
	    *) echo "$$case belongs to no check"; false ;; \
	  esac > $(CASES)/$$name.log 2>&1 && { echo "$$name: the check passed a bad input"; exit 1; }; \
	  grep -q "FAIL.*$$expect" $(CASES)/$$name.log \
	    || { echo "$$name: the check failed without reporting '$$expect'"; tail -20 $(CASES)/$$name.log; exit 1; }; \
	  echo "$$name: rejected as expected ($$expect)"; \
	done
