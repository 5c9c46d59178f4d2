# Clock tree, routing and final stages

BACKEND_COMMON := $(COMMON) flow/clock_tools.tcl
TOP_PARTITION_VIEWS := $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/$(partition).lef $(BUILD)/$(partition)/$(partition)_slow.lib $(BUILD)/$(partition)/$(partition)_fast.lib)

# Where a level's final stage starts: the timing ECO's database (eco),
# which also clears the routing stage's last markers, or the routed database
# (route) to look at a level before its ECO.
# FINISH_SOURCE_LEVEL sets it for one level alone.
FINISH_SOURCE ?= eco
finish_source = $(or $(FINISH_SOURCE_$(1)),$(FINISH_SOURCE))

# Inputs of each stage
# The return buffer matches its clock latency to the drain's, so its tree
# waits for the drain's. The top's H-tree reads both partitions' final clock
# figures, and its GDS takes in their final layouts.
cts_inputs = $(BACKEND_COMMON) flow/cts.tcl constraints/$(1).sdc $(BUILD)/$(1)/place.odb \
  $(if $(filter tru_rbuf,$(1)),$(BUILD)/tru_drain/cts.odb) \
  $(if $(filter tru_top,$(1)),flow/htree.tcl flow/tru_top/clock_layers.tcl flow/tru_top/leaf_balance.tcl $(TOP_PARTITION_VIEWS) $(PARTITIONS:%=$(BUILD)/%/final.odb))
route_inputs = $(BACKEND_COMMON) flow/route.tcl flow/clock_preroute.tcl flow/route_markers.tcl constraints/$(1).sdc $(BUILD)/$(1)/cts.odb \
  $(if $(filter tru_top,$(1)),flow/tru_top/clock_layers.tcl flow/tru_top/partition_model.tcl flow/tru_top/leaf_balance.tcl $(TOP_PARTITION_VIEWS))
finish_inputs = $(BACKEND_COMMON) flow/finish.tcl constraints/$(1).sdc $(BUILD)/$(1)/$(call finish_source,$(1)).odb \
  $(if $(filter tru_top,$(1)),$(TOP_PARTITION_VIEWS) $(PARTITIONS:%=$(BUILD)/%/final.gds))

$(foreach level,$(LEVELS),$(eval $(call stage,$(level),cts,cts.odb,$(call cts_inputs,$(level)),$(OPENROAD_RUN) flow/cts.tcl)))
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),route,route.odb,$(call route_inputs,$(level)),$(OPENROAD_RUN) flow/route.tcl)))
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),finish,final.odb,$(call finish_inputs,$(level)),FINISH_SOURCE=$(call finish_source,$(level)) $(OPENROAD_RUN) flow/finish.tcl)))

# The final stage writes the GDS, DEF and netlist beside the database
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/final.gds $(BUILD)/$(level)/final.v $(BUILD)/$(level)/final.def: $(BUILD)/$(level)/final.odb ; @test -s $$@ || { echo "$$@ is missing"; exit 1; }))

.PHONY: cts route finish
cts: $(LEVELS:%=%.cts)
route: $(LEVELS:%=%.route)
finish: $(LEVELS:%=%.finish)

# Modelled bumps of the top, written into its sign-off configuration
.PHONY: tru_top.bumps
tru_top.bumps: $(BUILD)/tru_top/pdn.odb scripts/bump_sources.tcl
	@DATABASE=$(BUILD)/tru_top/pdn.odb OUTPUT=$(BUILD)/tru_top/bumps.txt $(OPENROAD_RUN) scripts/bump_sources.tcl > $(BUILD)/tru_top/logs/bumps.log 2>&1 || { tail -n 20 $(BUILD)/tru_top/logs/bumps.log; exit 1; }
	@python3 scripts/splice_bumps.py $(BUILD)/tru_top/bumps.txt signoff/tru_top.toml

# Routed layout pictures
define picture_final
$(BUILD)/$(1)/$(1)_final.png: $(BUILD)/$(1)/final.odb flow/picture_final.tcl
	@LEVEL=$(1) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui -exit flow/picture_final.tcl > $(BUILD)/$(1)/logs/picture_final.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/logs/picture_final.log; exit 1; }
	@test -s $$@ || { echo "$(1): no routed picture written"; exit 1; }

.PHONY: $(1).picture_final
$(1).picture_final: $(BUILD)/$(1)/$(1)_final.png
endef
$(foreach level,$(LEVELS),$(eval $(call picture_final,$(level))))

# Partition loads of the top, written into its sign-off configuration from the partitions' own runs
.PHONY: tru_top.power_load
tru_top.power_load: scripts/partition_power.py
	@python3 scripts/partition_power.py $(BUILD)/signoff $(BUILD) signoff/tru_top.toml
