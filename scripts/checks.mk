# Project sign-off checks

# CHECK_STAGE picks the databases and netlists, place until the tree and routing exist
CHECK_STAGE ?= final
CHECK_CORNERS := slow fast
CHECK_MODES := func shift
STA ?= sta
STA_RUN = $(STA) -no_init -no_splash -exit -threads $(THREADS)
CHECK_FILTER := grep -v -E '^\[INFO|STA-1212|sorry: ifnone'

.PHONY: checks checks_faults flat_sta flat_sta_fault

# Run one check and keep its log
# Arguments: level, log name, command. The pipe runs in bash for pipefail, so the check's
# own status survives the filter.
define run_check
	@mkdir -p $(BUILD)/checks/$(1)
	@bash -o pipefail -c "$(3) 2>&1 | $(CHECK_FILTER) | tee $(BUILD)/checks/$(1)/$(2).log"
endef

# Run one check in every corner and mode
# Arguments: level, log name, command, which sees the shell variables corner and mode.
define run_check_corners
	@mkdir -p $(BUILD)/checks/$(1)
	@status=0; for corner in $(CHECK_CORNERS); do for mode in $(CHECK_MODES); do \
	  bash -o pipefail -c "CORNER=$$$$corner MODE=$$$$mode $(3) 2>&1 | $(CHECK_FILTER) | tee $(BUILD)/checks/$(1)/$(2)_$$$${mode}_$$$$corner.log" || status=1; \
	done; done; exit $$$$status
endef

# Run one check on a damaged copy, which passes only when the check fails
define run_fault
	@mkdir -p $(BUILD)/checks/$(1)
	@if $(3) > $(BUILD)/checks/$(1)/$(2).log 2>&1; then \
	  echo "$(1): $(2) passed a damaged copy"; exit 1; \
	else \
	  grep -E '^(FAIL|note)' $(BUILD)/checks/$(1)/$(2).log; \
	  echo "$(1): $(2) rejected the damaged copy as it should"; \
	fi
endef

# Netlists written from the databases
define netlist_rule
$(BUILD)/checks/$(1)/$(2).v: $(BUILD)/$(1)/$(2).odb scripts/write_netlist.tcl
	@mkdir -p $$(@D)
	DATABASE=$$< NETLIST=$$@ $(OPENROAD_RUN) scripts/write_netlist.tcl > $$(@D)/write_$(2).log 2>&1
endef
$(foreach level,$(LEVELS),$(foreach stage,place cts route final,$(eval $(call netlist_rule,$(level),$(stage)))))

# Checks of each level
define level_checks
.PHONY: $(1).scan_shift $(1).reset_x $(1).design_metrics $(1).clock_report
.PHONY: $(1).scan_shift_fault $(1).design_metrics_fault $(1).clock_report_fault

$(1).scan_shift:
	$(call run_check,$(1),scan_shift_$(CHECK_STAGE),scripts/scan_shift.sh $(1) --stage $(CHECK_STAGE))
$(1).scan_shift_fault:
	$(call run_fault,$(1),scan_shift_fault_$(CHECK_STAGE),scripts/scan_shift.sh $(1) --stage $(CHECK_STAGE) --cut-link)

$(1).reset_x:
	$(call run_check,$(1),reset_x_$(CHECK_STAGE),scripts/reset_x.sh $(1) --stage $(CHECK_STAGE))

$(1).design_metrics:
	$(call run_check,$(1),design_metrics_$(CHECK_STAGE),LEVEL=$(1) STAGE=$(CHECK_STAGE) $(OPENROAD_RUN) scripts/design_metrics.tcl)
$(1).design_metrics_fault:
	$(call run_fault,$(1),design_metrics_fault_$(CHECK_STAGE),LEVEL=$(1) STAGE=$(CHECK_STAGE) DAMAGE=1 $(OPENROAD_RUN) scripts/design_metrics.tcl)

$(1).clock_report:
	$(call run_check_corners,$(1),clock_report_$(CHECK_STAGE),LEVEL=$(1) STAGE=$(CHECK_STAGE) $(OPENROAD_RUN) scripts/clock_report.tcl)
$(1).clock_report_fault:
	$(call run_fault,$(1),clock_report_fault_$(CHECK_STAGE),LEVEL=$(1) STAGE=$(CHECK_STAGE) CORNER=slow MODE=func DAMAGE=1 $(OPENROAD_RUN) scripts/clock_report.tcl)
endef
$(foreach level,$(LEVELS),$(eval $(call level_checks,$(level))))

# Reset removed from a copy
# The return-buffer partition's only control output is a pipeline of its inputs, which
# flushes to known values without a reset, so the drain and the top show this fault.
.PHONY: tru_drain.reset_x_fault tru_top.reset_x_fault
tru_drain.reset_x_fault tru_top.reset_x_fault: %.reset_x_fault:
	$(call run_fault,$*,reset_x_fault_$(CHECK_STAGE),scripts/reset_x.sh $* --stage $(CHECK_STAGE) --drop-reset)

# Flat timing and flat clock figures across both levels
# The final stage reads netlists that the flow or the sign-off run wrote, the routing stage
# the netlists written from its databases.
FLAT_NETLISTS := $(if $(filter route,$(CHECK_STAGE)),$(foreach level,$(LEVELS),$(BUILD)/checks/$(level)/route.v))

define flat_checks
.PHONY: flat_clock
flat_sta: $(FLAT_NETLISTS)
	$(call run_check_corners,tru_top,flat_sta_$(CHECK_STAGE),STAGE=$(CHECK_STAGE) $(STA_RUN) scripts/flat_sta.tcl)
flat_clock: $(FLAT_NETLISTS)
	$(call run_check_corners,tru_top,flat_clock_$(CHECK_STAGE),LEVEL=tru_top FLAT=1 STAGE=$(CHECK_STAGE) $(STA_RUN) scripts/clock_report.tcl)
endef
$(eval $(call flat_checks))

# What the top puts in front of each partition port: far end, repeaters and wire
.PHONY: tru_top.port_paths
tru_top.port_paths:
	$(call run_check,tru_top,port_paths_$(CHECK_STAGE),DATABASE=$(BUILD)/tru_top/$(CHECK_STAGE).odb OUTPUT=$(BUILD)/checks/tru_top/port_paths_$(CHECK_STAGE).tsv $(OPENROAD_RUN) scripts/port_paths.tcl)

# The per-partition budget tables of the specification, from the flat timing, the port
# paths and the top's clock report of the final stage
BUDGET_RUN ?= the flat timing and port path runs of commit $(shell git rev-parse --short HEAD)
.PHONY: budget_tables
budget_tables:
	python3 scripts/budget_tables.py $(BUILD)/checks/tru_top "$(BUDGET_RUN)" doc/specification.rst

# Another level's parasitics must fail flat timing
flat_sta_fault: $(FLAT_NETLISTS)
	$(call run_fault,tru_top,flat_sta_fault_$(CHECK_STAGE),STAGE=$(CHECK_STAGE) CORNER=slow MODE=func DAMAGE_PARASITICS=1 $(STA_RUN) scripts/flat_sta.tcl)

# Flat timing and the clock report on small netlists with matching and mismatched
# parasitics, no build needed
.PHONY: flat_sta_cases
flat_sta_cases:
	STA="$(STA)" OPENROAD="$(OPENROAD)" bash tests/cases/flat_parasitics/run.sh

checks: $(foreach level,$(LEVELS),$(level).scan_shift $(level).reset_x $(level).design_metrics $(level).clock_report) flat_sta flat_clock
checks_faults: $(foreach level,$(LEVELS),$(level).scan_shift_fault $(level).design_metrics_fault $(level).clock_report_fault) tru_drain.reset_x_fault tru_top.reset_x_fault flat_sta_fault
