# HANDOFF
# Each level's views for its user, from the final databases, two sessions at a
# time. The level's own SDC files are named here, because FUNC_SDC comes
# from the calling make's level when a level runs as a sub-make.
HANDOFF = build/handoff/$(LEVEL)
HANDOFF_THREADS ?= 4
HANDOFF_INPUTS = flow/handoff.tcl $(COMMON) $(BUILD)/final.odb
HANDOFF_RUN = HANDOFF=$(HANDOFF) NUM_THREADS=$(HANDOFF_THREADS) $(OPENROAD) flow/handoff.tcl
HANDOFF_FILES = $(addprefix $(HANDOFF)/$(LEVEL),.gds .lef _ss.lib _tt.lib _ff.lib .v .pg.v .ss.spef .ff.spef \
	.func.sdc .shift.sdc) $(HANDOFF)/README.txt

.PHONY: handoff handoff-level handoff-ss handoff-tt handoff-ff handoff-func handoff-shift handoff-abstract gate-table

handoff:
	$(MAKE) -j2 handoff-level LEVEL=$(PARTITION)
	$(MAKE) -j2 handoff-level LEVEL=dampier_ppr

# A stage whose view went missing afterwards would count as unchanged, so a
# failed check drops the stamps and the next run writes every view again.
handoff-level: handoff-ss handoff-tt handoff-ff handoff-func handoff-shift handoff-abstract \
	$(addprefix $(HANDOFF)/$(LEVEL),.gds .ss.spef .ff.spef)
	@for file in $(HANDOFF_FILES); do \
	    if [ ! -s $$file ]; then \
	        echo "$(LEVEL) handoff: $$file is missing or empty"; \
	        rm -f $(BUILD)/handoff_*.sha256; \
	        exit 1; \
	    fi; \
	done
	@echo "$(LEVEL) handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"

handoff-ss handoff-tt handoff-ff: handoff-%:
	$(call stage,handoff_$*,$(HANDOFF)/$(LEVEL)_$*.lib,$(HANDOFF_INPUTS) $(BUILD)/final.ss.spef \
	    $(BUILD)/final.ff.spef constraints/$(LEVEL).func.sdc $(LEVEL_VIEWS),COMMON, \
	    HANDOFF_VIEW=liberty CORNER=$* $(HANDOFF_RUN))

handoff-func handoff-shift: handoff-%:
	$(call stage,handoff_$*,$(HANDOFF)/$(LEVEL).$*.sdc,$(HANDOFF_INPUTS) $(BUILD)/final.ss.spef \
	    constraints/$(LEVEL).$*.sdc $(LEVEL_VIEWS),COMMON,HANDOFF_VIEW=sdc MODE=$* $(HANDOFF_RUN))

handoff-abstract:
	$(call stage,handoff_abstract,$(HANDOFF)/$(LEVEL).lef,$(HANDOFF_INPUTS),COMMON|POWER GRID, \
	    HANDOFF_VIEW=abstract $(HANDOFF_RUN))

$(HANDOFF)/$(LEVEL).gds: $(BUILD)/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(LEVEL).%.spef: $(BUILD)/final.%.spef
	@mkdir -p $(HANDOFF)
	cp $< $@

# CLOCK GATES
# RUN names the run whose final databases stand in build/.
gate-table:
	$(if $(RUN),,$(error gate-table needs RUN, the name of the run in build/))
	scripts/gate_table --run $(RUN) --threads 4
