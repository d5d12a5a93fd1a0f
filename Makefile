LEVEL ?= ppr_channel
NUM_THREADS ?= 12
FLOW_HOME ?= /opt/orfs/flow
BUILD = build/$(LEVEL)
CONFIG = flow/$(LEVEL).cfg.tcl
FUNC_SDC ?= constraints/$(LEVEL).func.sdc
SHIFT_SDC ?= constraints/$(LEVEL).shift.sdc
VIEWS_FROM ?= place
FLOW_CHECKS ?= fatal

export LEVEL BUILD NUM_THREADS FLOW_HOME FUNC_SDC SHIFT_SDC FLOW_CHECKS VIEWS_FROM
export TMPDIR = /tmp

OPENROAD = openroad -no_init -no_splash -exit
YOSYS = yosys -c

PARTITION = ppr_channel
PARTITION_VIEWS = $(addprefix build/$(PARTITION)/views/$(PARTITION), .lef _ss.lib _ff.lib _tt.lib)
ifeq ($(LEVEL),$(PARTITION))
LEVEL_VIEWS =
else
LEVEL_VIEWS = $(PARTITION_VIEWS)
endif
TIMING = $(FUNC_SDC) $(LEVEL_VIEWS) $(if $(LEVEL_VIEWS),constraints/partition_insertion.tcl)

# A stage runs again only when the checksum of its scripts, its sections of the
# level's settings, its input files and the check mode differs from the one
# stored beside its output. Arguments: stage, output, input files, settings
# sections, command.
define stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@sum=$$( { sha256sum $(3); echo $(FLOW_CHECKS); \
	    awk -v sections='^($(strip $(4)))$$' '/^# [A-Z][A-Z ]*$$/ {on = (substr($$0, 3) ~ sections)} on' $(CONFIG); } \
	    | sha256sum | cut -c1-64 ); \
	if [ -f $(2) ] && [ "$$(cat $(BUILD)/$(1).sha256 2>/dev/null)" = "$$sum" ]; then \
	    echo "$(LEVEL) $(1): inputs unchanged"; \
	else \
	    rm -f $(BUILD)/$(1).sha256; \
	    echo "$(LEVEL) $(1): running"; \
	    start=$$(date +%s); \
	    if ( $(5) ) > $(BUILD)/logs/$(1).log 2>&1; then \
	        echo $$sum > $(BUILD)/$(1).sha256; \
	        echo "$(LEVEL) $(1): done in $$(( $$(date +%s) - start )) s"; \
	    else \
	        tail -n 40 $(BUILD)/logs/$(1).log; \
	        echo "$(LEVEL) $(1): failed, see $(BUILD)/logs/$(1).log"; \
	        exit 1; \
	    fi; \
	fi
endef

COMMON = flow/common.tcl flow/libraries.tcl

.PHONY: synth floorplan scan pdn gplace stitch place cts groute route eco finish views image \
	partition-views scan-shift clock-table flat-timing ci-flow ci ci-function ci-function-partition ci-early ci-checks model signoff release record clean

# FLOW
# Synthesis sums every RTL file: a list taken from the previous synthesis is
# empty in a new build folder, so the second run always synthesized again.
# A change to one level's RTL reruns the other's synthesis, whose netlist
# then comes out the same and stops there.
synth:
	$(call stage,synth,$(BUILD)/synth.v,flow/synth.tcl flow/libraries.tcl $(wildcard rtl/*.sv), \
	    COMMON|SYNTHESIS,$(YOSYS) flow/synth.tcl)

floorplan: synth $(if $(LEVEL_VIEWS),partition-views)
	$(call stage,floorplan,$(BUILD)/floorplan.odb,flow/floorplan.tcl flow/$(LEVEL).floorplan.tcl \
	    $(COMMON) $(BUILD)/synth.v $(LEVEL_VIEWS),COMMON|FLOORPLAN,$(OPENROAD) flow/floorplan.tcl)

scan: floorplan
	$(call stage,scan,$(BUILD)/scan.odb,flow/scan.tcl $(COMMON) $(BUILD)/floorplan.odb, \
	    COMMON|SCAN,$(OPENROAD) flow/scan.tcl)

pdn: scan
	$(call stage,pdn,$(BUILD)/pdn.odb,flow/pdn.tcl $(COMMON) $(BUILD)/scan.odb $(LEVEL_VIEWS), \
	    COMMON|POWER GRID,$(OPENROAD) flow/pdn.tcl)

gplace: pdn
	$(call stage,gplace,$(BUILD)/gplace.odb,flow/gplace.tcl $(COMMON) \
	    $(BUILD)/pdn.odb $(TIMING),COMMON|PLACEMENT,$(OPENROAD) flow/gplace.tcl)

stitch: gplace
	$(call stage,stitch,$(BUILD)/stitch.odb,flow/stitch.tcl $(COMMON) $(BUILD)/gplace.odb $(TIMING), \
	    COMMON|SCAN,$(OPENROAD) flow/stitch.tcl)

place: stitch
	$(call stage,place,$(BUILD)/place.odb,flow/place.tcl $(COMMON) $(BUILD)/stitch.odb $(TIMING), \
	    COMMON|PLACEMENT,$(OPENROAD) flow/place.tcl)

cts: place
	$(call stage,cts,$(BUILD)/cts.odb,flow/cts.tcl flow/balance.tcl $(if $(LEVEL_VIEWS),flow/trunk.tcl) $(COMMON) $(BUILD)/place.odb $(TIMING), \
	    COMMON|CLOCK TREE,$(OPENROAD) flow/cts.tcl)

groute: cts
	$(call stage,groute,$(BUILD)/groute.odb,flow/groute.tcl $(if $(LEVEL_VIEWS),flow/mode_sdc.tcl flow/scenes.tcl \
	    flow/shift_hold.tcl $(SHIFT_SDC)) $(COMMON) $(BUILD)/cts.odb $(TIMING),COMMON|CLOCK TREE|ROUTING, \
	    $(OPENROAD) flow/groute.tcl $(if $(LEVEL_VIEWS),&& MODE=func SDC_STAGE=groute $(OPENROAD) flow/mode_sdc.tcl \
	    && MODE=shift SDC_STAGE=groute $(OPENROAD) flow/mode_sdc.tcl && $(OPENROAD) flow/shift_hold.tcl))

route: groute
	$(call stage,route,$(BUILD)/route.odb,flow/route.tcl $(COMMON) $(BUILD)/groute.odb $(TIMING), \
	    COMMON|ROUTING,$(OPENROAD) flow/route.tcl)

# The stream takes the kit's cell layouts and, at the top, the partition's own
# stream. The register files and SRAMs ship no layout.
KIT_GDS = $(foreach flavor,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
PARTITION_GDS = $(if $(LEVEL_VIEWS),build/$(PARTITION)/final.gds)
GDS_ENV = LYT_FILE=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt LEF_FILES="$(IMAGE_LEFS)" \
	DEF_FILE=$(BUILD)/final.def TOP=$(LEVEL) GDS_FILE=$(BUILD)/final.gds GDS_FILES="$(KIT_GDS)" \
	PARTITION_GDS_FILES="$(PARTITION_GDS)" ALLOW_EMPTY='^fake(ram|regfile)'

# The last misses are repaired on the routed and extracted database, in two
# rounds: the second repairs what the first round's own routing left
# (flow/eco.sh; a round whose router stops is routed again in fresh sessions).
# At the top, a last round repairs shift-mode hold on the routed wires with
# both modes loaded (flow/eco_shift.tcl, on constraints that flow/mode_sdc.tcl
# writes from the ECO's database).
eco: route
	$(call stage,eco,$(BUILD)/eco.odb,flow/extract.tcl flow/eco.sh flow/eco.tcl flow/eco_route.tcl flow/eco_common.tcl \
	    $(if $(LEVEL_VIEWS),flow/mode_sdc.tcl flow/scenes.tcl flow/eco_shift.tcl $(SHIFT_SDC)) \
	    $(COMMON) $(BUILD)/route.odb $(TIMING),COMMON|CLOCK TREE|ECO, \
	    $(OPENROAD) flow/extract.tcl && OPENROAD='$(OPENROAD)' $(if $(LEVEL_VIEWS),ECO_SHIFT=1) flow/eco.sh)

finish: eco
	$(call stage,finish,$(BUILD)/final.gds,flow/finish.tcl flow/gds.py $(COMMON) $(BUILD)/eco.odb \
	    $(TIMING) $(PARTITION_GDS),COMMON|FINISH,$(OPENROAD) flow/finish.tcl && $(GDS_ENV) $(PYTHON_EXE) flow/gds.py)

# VIEWS
# The partition's abstract and one timing model per corner, each corner in a
# session of its own.
views: $(VIEWS_FROM)
	$(call stage,views,$(BUILD)/views/$(LEVEL)_tt.lib,flow/views.tcl $(COMMON) $(BUILD)/$(if $(filter finish,$(VIEWS_FROM)),final,$(VIEWS_FROM)).odb \
	    $(FUNC_SDC),COMMON|VIEWS,$(foreach corner,ss ff tt,CORNER=$(corner) $(OPENROAD) flow/views.tcl &&) true)

partition-views:
	$(MAKE) views LEVEL=$(PARTITION) FUNC_SDC=constraints/$(PARTITION).func.sdc \
	    SHIFT_SDC=constraints/$(PARTITION).shift.sdc

# The GUI's save_image writes nothing on this machine, so the picture is drawn
# by KLayout from the placed DEF.
PYTHON_EXE ?= python3
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	$(foreach flavor,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(addprefix $(PLATFORM_LEF)/,fakeram7_64x256.lef fakeram7_256x32.lef fakeregfile_32x46.lef fakeregfile_64x64.lef) \
	$(if $(LEVEL_VIEWS),$(abspath build/$(PARTITION)/views/$(PARTITION).lef))

image: place
	$(call stage,image,$(BUILD)/reports/place.png,flow/image.py $(BUILD)/place.def,COMMON, \
	    DEF_FILE=$(BUILD)/place.def PNG_FILE=$(BUILD)/reports/place.png LEF_FILES="$(IMAGE_LEFS)" \
	    $(PYTHON_EXE) flow/image.py)

# CHECKS
# The scan shift simulation reads the placed database by default; at the top it
# needs the partition's final netlist for the four copies.
SCAN_SHIFT_FROM ?= place

scan-shift:
	scripts/scan_shift $(LEVEL) $(BUILD)/$(SCAN_SHIFT_FROM).odb $(if $(LEVEL_VIEWS),--partition build/$(PARTITION)/final.v)

# Clock table and flat timing read both levels' final netlists and SPEF.
clock-table:
	scripts/clock_table --threads 4

flat-timing:
	scripts/flat_timing --threads 4

ci-flow:
	$(MAKE) place LEVEL=$(PARTITION) FLOW_CHECKS=fatal

# CI
# Function checks and the partition's flow run side by side. The flow goes on
# to detailed placement, so that the floorplan check sees legal cells. The partition's
# own configuration repeats the top's bench where it stands, so its mutants
# are drawn by the top's run.
SIGNOFF_CORES ?= 5
SIGNOFF_PARTITION_CORES ?= 3

ci:
	$(MAKE) -j3 ci-function ci-function-partition ci-flow
	$(MAKE) ci-early ci-checks

ci-function:
	signoff run signoff/dampier_ppr.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	    --out build/ci/dampier_ppr

ci-function-partition:
	signoff run signoff/$(PARTITION).toml --only lock,design,bench -j $(SIGNOFF_PARTITION_CORES) \
	    --out build/ci/$(PARTITION)

ci-early:
	signoff run signoff/$(PARTITION).toml --early build/$(PARTITION)/place.odb --out build/ci/early-$(PARTITION)
	$(MAKE) synth LEVEL=dampier_ppr
	signoff run signoff/dampier_ppr.toml --early build/dampier_ppr/synth.v --out build/ci/early-dampier_ppr

ci-checks:
	scripts/floorplan_check $(PARTITION) build/$(PARTITION)/place.odb
	scripts/xcheck
	python3 tests/run_check_faults

model:
	$(MAKE) -C model

# Every level from a clean checkout to GDS, then the sign-off command and our
# own checks. A failing step does not stop the others, and the target fails
# at the end if any did.
# Starting utilization is read where the locked limits define it, on the
# frozen RTL's scan netlist in the floorplan (scan.odb); what placement's
# repair adds is reported in the run records, not judged against it.
OWN_CHECKS = \
	"$(MAKE) scan-shift LEVEL=$(PARTITION) SCAN_SHIFT_FROM=final" \
	"$(MAKE) scan-shift LEVEL=dampier_ppr SCAN_SHIFT_FROM=final" \
	"$(MAKE) clock-table" \
	"$(MAKE) flat-timing" \
	"scripts/gated_share build/dampier_ppr/final.v build/$(PARTITION)/final.v" \
	"scripts/slvt_share build/dampier_ppr/final.v build/$(PARTITION)/final.v" \
	"scripts/utilization $(PARTITION) build/$(PARTITION)/scan.odb" \
	"scripts/utilization dampier_ppr build/dampier_ppr/scan.odb" \
	"scripts/floorplan_check $(PARTITION) build/$(PARTITION)/final.odb" \
	"scripts/floorplan_check dampier_ppr build/dampier_ppr/final.odb"

# The partition's sign-off runs beside the top's flow, and the own checks
# beside the top's sign-off; each sign-off's output follows once it ends. The
# top's sign-off runs whenever the top is built, whatever the partition's
# verdict: in route-17 a partition run that failed only its record row had
# left the top without one.
# SIGNOFF_FLAGS passes --release to both levels' runs. Each sub-make names
# its level's SDC files, since make passes the caller's on.
SIGNOFF_FLAGS ?=
LEVEL_SDC = FUNC_SDC=constraints/$(1).func.sdc SHIFT_SDC=constraints/$(1).shift.sdc

signoff:
	$(MAKE) finish views LEVEL=$(PARTITION) VIEWS_FROM=finish $(call LEVEL_SDC,$(PARTITION))
	@mkdir -p build/signoff
	failed=0; built=1; \
	signoff run signoff/$(PARTITION).toml $(SIGNOFF_FLAGS) --out build/signoff/$(PARTITION) \
	    > build/signoff/$(PARTITION).log 2>&1 & partition=$$!; \
	$(MAKE) finish LEVEL=dampier_ppr VIEWS_FROM=finish $(call LEVEL_SDC,dampier_ppr) || { failed=1; built=0; }; \
	wait $$partition || failed=1; \
	cat build/signoff/$(PARTITION).log; \
	if [ $$built = 1 ]; then \
	    signoff run signoff/dampier_ppr.toml $(SIGNOFF_FLAGS) --out build/signoff/dampier_ppr \
	        > build/signoff/dampier_ppr.log 2>&1 & top=$$!; \
	    for check in $(OWN_CHECKS); do sh -c "$$check" || failed=1; done; \
	    wait $$top || failed=1; \
	    cat build/signoff/dampier_ppr.log; \
	fi; \
	exit $$failed

# The release: the same run with the release bars. Its record check compares
# the figures with runs/signoff.csv, which 'make record' renews from the built
# levels (a run with --record cannot also be a release run).
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# Each record run is a whole run, as the release run is: on route-17's top a
# run of only the checks that give the figures counted 30,010 timed endpoints
# where the whole run counts 28,996, and the whole run's record check failed
# on that row.
record:
	signoff run signoff/$(PARTITION).toml --record --out build/signoff/record-$(PARTITION)
	signoff run signoff/dampier_ppr.toml --record --out build/signoff/record-dampier_ppr

clean:
	rm -rf $(BUILD)
include flow/handoff.mk

# The routed layout for the README, drawn from the final DEF without fill and
# with cells shaded by module. It reads the DEF as it stands and never runs
# the flow.
.PHONY: picture

picture: $(BUILD)/final.def
	$(call stage,picture,$(BUILD)/reports/layout.png,flow/image.py $(BUILD)/final.def $(IMAGE_LEFS),COMMON, \
	    DEF_FILE=$(BUILD)/final.def PNG_FILE=$(BUILD)/reports/layout.png LEF_FILES="$(IMAGE_LEFS)" \
	    PNG_WIDTH=$(if $(LEVEL_VIEWS),1200,700) $(PYTHON_EXE) flow/image.py)
	@tail -n 1 $(BUILD)/logs/picture.log
