# Post-route timing ECO of every level
# flow/eco_sessions.sh runs the stage's OpenROAD sessions one after another.

# The routing stage writes its extraction beside its database
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/route.spef: $(BUILD)/$(level)/route.odb ; @test -s $$@ || { echo "$$@ is missing"; exit 1; }))

# The top's ECO reads the partitions' views and routes as the top's routing stage does
eco_inputs = $(COMMON) flow/clock_tools.tcl flow/eco.tcl flow/eco_sessions.sh flow/route_markers.tcl flow/slew_split.tcl constraints/$(1).sdc \
  $(BUILD)/$(1)/route.odb $(BUILD)/$(1)/route.spef \
  $(if $(filter tru_top,$(1)),flow/tru_top/clock_layers.tcl flow/tru_top/partition_model.tcl $(TOP_PARTITION_VIEWS))

$(foreach level,$(LEVELS),$(eval $(call stage,$(level),eco,eco.odb,$(call eco_inputs,$(level)),flow/eco_sessions.sh $(OPENROAD_RUN) flow/eco.tcl)))

.PHONY: eco
eco: $(LEVELS:%=%.eco)
