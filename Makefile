# Cobaltite-TRU implementation

LEVELS := tru_rbuf tru_drain tru_top
PARTITIONS := tru_rbuf tru_drain
BUILD ?= build
THREADS ?= 4
export BUILD THREADS

# Threads of each level's flow stages
# A stage repeats byte for byte only at a fixed thread count, so each level keeps its own.
# The drain's clock tree stage is the exception: from the same placement it wrote two
# different databases in two runs at 4 threads, one of them the same as at 8. The drain,
# whose routing and ECO stages take the longest, runs at 8. A stage's script sets its count from THREADS, which the stage
# template below sets to the level's.
THREADS_tru_rbuf ?= 4
THREADS_tru_drain ?= 8
THREADS_tru_top ?= 8

YOSYS ?= yosys
OPENROAD ?= openroad
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

RTL := $(sort $(wildcard rtl/*.v rtl/*.vh))
COMMON := flow/common.tcl

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place model clean FORCE
FORCE:

all: place

# Stage template
# Arguments: level, stage, checkpoint file, input files, command.
# The stage depends on a checksum file of its inputs, which is rewritten only when a
# checksum differs, so a stage reruns when the content of an input changes, not its date.
#
# While the stage runs, a file STAGE.hash.running stands beside its checksum file, and
# it is removed only once the stage has ended well. A stage can write its checkpoint
# before it ends (the ECO stage writes one after each round and may start another); if
# the run is killed then, the file stays, the checksum file is rewritten on the next
# make and the stage runs again instead of passing an unfinished checkpoint on. No
# output's date is changed, since later stages compare some of them.
define stage
$(BUILD)/$(1)/$(2).hash: $(4) FORCE
	@mkdir -p $$(@D)/logs
	@md5sum $(4) > $$@.new
	@if test ! -e $$@.running && cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$(BUILD)/$(1)/$(3): $(BUILD)/$(1)/$(2).hash
	@echo "$(1): $(2) started"
	@touch $$<.running
	@LEVEL=$(1) THREADS=$$(THREADS_$(1)) $(5) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/$(2).log; echo "$(1): $(2) failed, see $(BUILD)/$(1)/logs/$(2).log"; exit 1; }
	@test -s $$@ || { echo "$(1): $(2) wrote no $(3)"; exit 1; }
	@rm -f $$<.running
	@echo "$(1): $(2) done"

.PHONY: $(1).$(2)
$(1).$(2): $(BUILD)/$(1)/$(3)
endef

# Synthesis
# ABC fails on long temporary paths, so Yosys gets /tmp.
SYNTH_INPUTS := flow/synth.tcl $(COMMON) $(RTL)
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),synth,synth.v,$(SYNTH_INPUTS),TMPDIR=/tmp $(YOSYS) -q -l $(BUILD)/$(level)/logs/synth.yosys.log -c flow/synth.tcl)))

synth: $(LEVELS:%=%.synth)
	@grep -H -E "standard cells|flops|SLVT" $(LEVELS:%=$(BUILD)/%/synth_stat.txt)

# Physical stages
# flow/physical.mk defines the floorplan, pdn and place stages of each level with the template above.
include flow/physical.mk
include flow/backend.mk
include flow/eco.mk
include scripts/checks.mk
include flow/handoff.mk

floorplan: $(LEVELS:%=%.floorplan)
pdn: $(LEVELS:%=%.pdn)
place: $(LEVELS:%=%.place)

# Protocol models
model:
	$(MAKE) -C model/murphi

clean:
	find $(BUILD)/ -mindepth 1 -delete

# Continuous integration
.PHONY: ci
ci:
	scripts/ci.sh

# Sign-off of every level from a clean build
# Partitions first, since the top's levels check reads their runs and its IR
# analysis loads each partition with the power that its run measured. With -j,
# each partition's run starts once its own views exist, beside the top's flow.
# Every run and check is made even after a failure: each run's verdict goes to
# build/verdicts/LEVEL, its output to build/verdicts/LEVEL.log, and the target
# fails at the end if any run or check failed. The project's checks come after the
# three runs, since flat timing reads the layouts and extractions that the runs
# write. SIGNOFF_CORES sets each run's cores, SIGNOFF_CORES_LEVEL one level's, so
# that the top's run, which nothing else runs beside, can take more.
SIGNOFF_CORES ?= 4
$(foreach level,$(LEVELS),$(eval SIGNOFF_CORES_$(level) ?= $$(SIGNOFF_CORES)))

# Arguments: level, prerequisites, a command to run first (the top loads the
# partitions' power from their runs; a failure there fails the top's verdict).
define level_signoff
.PHONY: $(1).signoff
$(1).signoff: $(2)
	@mkdir -p $(BUILD)/verdicts
	@echo "signoff: $(1) started"
	@if $(3) signoff run -j $$(SIGNOFF_CORES_$(1)) signoff/$(1).toml > $(BUILD)/verdicts/$(1).log 2>&1; \
	  then echo pass > $(BUILD)/verdicts/$(1); else echo fail > $(BUILD)/verdicts/$(1); fi
	@grep -E "^(FAIL|OPEN|ERROR)|SIGNOFF" $(BUILD)/verdicts/$(1).log | sed "s/^/signoff: $(1): /" || true
endef
$(foreach partition,$(PARTITIONS),$(eval $(call level_signoff,$(partition),$(partition).finish $(partition).abstract $(partition).timing_slow $(partition).timing_fast $(partition).timing_typical,)))
$(eval $(call level_signoff,tru_top,tru_top.finish $(PARTITIONS:%=%.signoff),$(MAKE) --no-print-directory tru_top.power_load &&))

.PHONY: signoff
signoff: $(LEVELS:%=%.signoff)
	@status=0; \
	$(MAKE) checks CHECK_STAGE=final || status=1; \
	for level in $(LEVELS); do \
	  verdict=$$(cat $(BUILD)/verdicts/$$level 2>/dev/null || echo missing); \
	  echo "signoff: $$level $$verdict"; \
	  test "$$verdict" = pass || status=1; \
	done; \
	test $$status -eq 0
