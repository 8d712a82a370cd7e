# Hand-off views
#
# make handoff builds the views of the frozen design and of the ECO at both levels into
# build/handoff/frozen/LEVEL and build/handoff/eco/LEVEL.

.PHONY: handoff handoff-frozen handoff-eco

HANDOFF := build/handoff
HANDOFF_LEVELS := cpri_port cpri_engine
HANDOFF_CORNERS := slow typical fast

handoff: handoff-frozen handoff-eco
	@echo "hand-off views in $(HANDOFF)"; find $(HANDOFF) -type f | sort

# copy_views VARIANT LEVEL LAYOUT VIEWS: GDS, netlist, parasitics, LEF, Liberty and SDC of one level.
# The kit has one set of extraction rules, so the parasitics of every corner are the same extraction.
define copy_views
mkdir -p $(HANDOFF)/$(1)/$(2) && \
  cp build/$(2)/$(3).gds $(HANDOFF)/$(1)/$(2)/$(2).gds && \
  cp build/$(2)/$(3).v $(HANDOFF)/$(1)/$(2)/$(2).v && \
  $(foreach corner,$(HANDOFF_CORNERS),cp build/$(2)/$(3).spef $(HANDOFF)/$(1)/$(2)/$(2)_$(corner).spef && \
    cp build/$(2)/$(4)/$(2)_$(corner).lib $(HANDOFF)/$(1)/$(2)/$(2)_$(corner).lib &&) \
  cp build/$(2)/$(4)/$(2).lef $(HANDOFF)/$(1)/$(2)/$(2).lef && \
  cp constraints/$(2).func.sdc constraints/$(2).shift.sdc $(HANDOFF)/$(1)/$(2)/
endef

handoff-frozen:
	@for level in $(HANDOFF_LEVELS); do $(MAKE) LEVEL=$$level gds views || exit 1; done
	@$(foreach level,$(HANDOFF_LEVELS),$(call copy_views,frozen,$(level),finish,views) &&) true

handoff-eco:
	@$(MAKE) LEVEL=cpri_port eco eco-views
	@$(MAKE) LEVEL=cpri_engine eco eco-views
	@$(foreach level,$(HANDOFF_LEVELS),$(call copy_views,eco,$(level),eco,views_eco) &&) true
