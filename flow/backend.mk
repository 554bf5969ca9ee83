# LAYOUT FROM THE CLOCK TREE TO GDS
BACKEND_ENV = $(FLOW_ENV) CTS_OPTIONS="$(PNR_CTS_OPTIONS)" CASE_PORT_OPTIONS="$(PNR_CASE_PORT_OPTIONS)" \
  ROUTED_REPAIR=$(PNR_ROUTED_REPAIR) SHUT_IN_ERROR="$(PNR_SHUT_IN_ERROR)"
BACKEND_COMMON := flow/backend.tcl flow/checks.tcl $(FLOW_SETTINGS) $(SDC_FILES)
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
PLATFORM_GDS := $(addprefix $(ASAP7_DIR)/gds/asap7sc7p5t_28_,R_220121a.gds L_220121a.gds SL_220121a.gds)
LEF_FILES := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(addprefix $(ASAP7_DIR)/lef/asap7sc7p5t_28_,R_1x_220121a.lef L_1x_220121a.lef SL_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeregfile_64x64.lef
LAYER_TECH := $(ASAP7_DIR)/KLayout/asap7.lyt
VIEW_DIR := $(FLOW_DIR)/views
CORNERS := slow fast

CTS_INPUTS := flow/cts.tcl $(BACKEND_COMMON) tools/tools.mk $(FLOW_DIR)/place.stamp
GRT_INPUTS := flow/global_route.tcl $(BACKEND_COMMON) $(FLOW_DIR)/cts.stamp
ROUTE_INPUTS := flow/route.tcl $(BACKEND_COMMON) $(FLOW_DIR)/grt.stamp
FINISH_INPUTS := flow/finish.tcl $(BACKEND_COMMON) $(FLOW_DIR)/route.stamp
ECO_INPUTS := eco/eco1.tcl $(BACKEND_COMMON) $(ECO_SDC_FILES) $(ECO_PATCH) $(FLOW_DIR)/finish.stamp
ECO_ROUTE_INPUTS := eco/eco_route.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/eco.stamp
ECO_FINISH_INPUTS := eco/eco1_finish.tcl $(PNR_ROUTED_REPAIR) scripts/eco_splice.py $(BACKEND_COMMON) $(ECO_SDC_FILES) \
  $(FLOW_DIR)/eco_route.stamp

.PHONY: cts grt route finish gds eco views signoff-layout signoff-timing backend-picture
cts: $(FLOW_DIR)/4_cts.odb
grt: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_route.odb
finish: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
eco: $(FLOW_DIR)/eco.gds
backend-picture: doc/images/routed.png

# STAMPS
$(FLOW_DIR)/cts.stamp: $(CTS_INPUTS)
$(FLOW_DIR)/grt.stamp: $(GRT_INPUTS)
$(FLOW_DIR)/route.stamp: $(ROUTE_INPUTS)
$(FLOW_DIR)/finish.stamp: $(FINISH_INPUTS)
$(FLOW_DIR)/eco.stamp: $(ECO_INPUTS)
$(FLOW_DIR)/eco_route.stamp: $(ECO_ROUTE_INPUTS)
$(FLOW_DIR)/eco_finish.stamp: $(ECO_FINISH_INPUTS)

# STAGES
$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.stamp | $(FLOW_DIR)/3_place.odb
	$(BACKEND_ENV) $(PNR) flow/cts.tcl 2>&1 | tee $(FLOW_DIR)/logs/4_cts.log

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/grt.stamp | $(FLOW_DIR)/4_cts.odb
	$(BACKEND_ENV) $(PNR) flow/global_route.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_1_grt.log

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/route.stamp | $(FLOW_DIR)/5_1_grt.odb
	$(BACKEND_ENV) $(PNR) flow/route.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_route.log

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v &: $(FLOW_DIR)/finish.stamp | $(FLOW_DIR)/5_route.odb
	$(BACKEND_ENV) $(PNR) flow/finish.tcl 2>&1 | tee $(FLOW_DIR)/logs/6_finish.log

# ECO 1 on the routed database of 1.0, with the constraints of 1.1: the patch,
# placement, repair and global routes; the detailed routes of the touched nets
# alone, with every other net's wires fixed; the splice of those routes into
# the patched layout, fill and the outputs.
$(FLOW_DIR)/7_eco_unrouted.def $(FLOW_DIR)/7_eco.guide $(FLOW_DIR)/7_eco_rerouted.txt $(FLOW_DIR)/7_eco_removed.txt &: \
  $(FLOW_DIR)/eco.stamp | $(FLOW_DIR)/final.odb $(ECO_DIR)/patch/proved
	$(BACKEND_ENV) SDC=$(ECO_SDC) ECO_PATCH=$(ECO_PATCH) $(PNR) eco/eco1.tcl 2>&1 | tee $(FLOW_DIR)/logs/7_eco.log

# A pass of the routing session that finds a new cell's pin shut in by fixed
# wires, or leaves violations, ends with status 3. The pin, the fixed nets in
# the violations and the places of the violations are listed, and the next
# pass routes again too the fixed nets beside the pin, those nets, and the
# fixed nets near those places. $(call eco_route_passes,stem,settings) runs
# the passes on the stage's files build/flow/stem_*, with the settings given
# to the routing session's environment.
ECO_ROUTE_PASSES := 12
define eco_route_passes
	rm -f $(FLOW_DIR)/$(1)_blocked.txt $(FLOW_DIR)/$(1)_conflicts.txt $(FLOW_DIR)/$(1)_crowded.txt \
	  $(FLOW_DIR)/$(1)_places.txt $(FLOW_DIR)/logs/$(1)_route_*.log $@
	touch $(FLOW_DIR)/$(1)_blocked.txt $(FLOW_DIR)/$(1)_conflicts.txt $(FLOW_DIR)/$(1)_crowded.txt
	for pass in $$(seq $(ECO_ROUTE_PASSES)); do \
	  log=$(FLOW_DIR)/logs/$(1)_route_$$pass.log; status=0; \
	  $(BACKEND_ENV) ECO_STEM=$(1) $(2) $(PNR) eco/eco_route.tcl > $$log 2>&1 || status=$$?; \
	  grep '^eco route:' $$log || true; \
	  if [ $$status = 0 ]; then exit 0; fi; \
	  if [ $$status != 3 ]; then tail -20 $$log; exit 1; fi; \
	  $(PNR_ROUTE_LOG) blocked $$log >> $(FLOW_DIR)/$(1)_blocked.txt; \
	  if ! $(PNR_ROUTE_LOG) walled $$log && [ -f $(FLOW_DIR)/$(1)_places.txt ]; then \
	    cat $(FLOW_DIR)/$(1)_places.txt >> $(FLOW_DIR)/$(1)_crowded.txt; fi; \
	  rm -f $(FLOW_DIR)/$(1)_places.txt; \
	  listed=$$(cat $(FLOW_DIR)/$(1)_blocked.txt $(FLOW_DIR)/$(1)_conflicts.txt $(FLOW_DIR)/$(1)_crowded.txt | sort -u | wc -l); \
	  if [ "$$listed" = "$${before:-0}" ]; then echo "eco route: pass $$pass freed nothing more"; exit 1; fi; \
	  before=$$listed; \
	done; echo "eco route: pins still shut in after $(ECO_ROUTE_PASSES) passes"; exit 1
endef

$(FLOW_DIR)/7_eco_routed.def: $(FLOW_DIR)/eco_route.stamp | $(FLOW_DIR)/7_eco_unrouted.def
	$(call eco_route_passes,7_eco)

$(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco.def $(FLOW_DIR)/eco.v $(FLOW_DIR)/eco.spef &: $(FLOW_DIR)/eco_finish.stamp \
  | $(FLOW_DIR)/7_eco_routed.def
	python3 scripts/eco_splice.py --patched $(FLOW_DIR)/7_eco_unrouted.def --routed $(FLOW_DIR)/7_eco_routed.def \
	  --nets $(FLOW_DIR)/7_eco_rerouted.txt $(FLOW_DIR)/7_eco_released.txt --output $(FLOW_DIR)/7_eco_spliced.def 2>&1 | tee $(FLOW_DIR)/logs/7_eco_splice.log
	$(BACKEND_ENV) SDC=$(ECO_SDC) $(PNR) eco/eco1_finish.tcl 2>&1 | tee $(FLOW_DIR)/logs/7_eco_finish.log

# GDS
# The fakeregfile has no layout in the kit, so its cells stay empty.
$(FLOW_DIR)/%.gds: $(FLOW_DIR)/%.def scripts/gds_merge.py
	python3 scripts/gds_merge.py --def $< --tech $(LAYER_TECH) --lefs $(LEF_FILES) \
	  --gds $(PLATFORM_GDS) --allow-empty 'fakeregfile_.*|fakeram_.*' --output $@ \
	  2>&1 | tee $(FLOW_DIR)/logs/$*_gds.log

# SIGN-OFF LAYOUT
# Sign-off reads the release layout of the last ECO. The links keep the date
# of their source.
SIGNOFF_SOURCE := $(RELEASE_LAYOUT)
signoff-layout: $(FLOW_DIR)/signoff.def

$(FLOW_DIR)/signoff.def $(FLOW_DIR)/signoff.gds &: $(FLOW_DIR)/$(SIGNOFF_SOURCE).def $(FLOW_DIR)/$(SIGNOFF_SOURCE).gds
	ln -f $(FLOW_DIR)/$(SIGNOFF_SOURCE).def $(FLOW_DIR)/signoff.def
	ln -f $(FLOW_DIR)/$(SIGNOFF_SOURCE).gds $(FLOW_DIR)/signoff.gds

signoff: signoff-layout views

signoff-timing: signoff-layout $(MACRO_LIBS) eco4-sources
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out build/signoff-timing

# HAND-OFF VIEWS
# Views of the layout that sign-off reads, with the parasitics that sign-off
# extracts from it. Each mode gets an SDC for a top that reads the netlist and
# one for each corner's timing model, and each corner's model is written in a
# session of its own. The functional mode's session also writes the clock
# table that the integration notes include. The abstract, the models, the
# SDCs and the clock table are committed under handoff/views by make
# handoff-views, and sign-off holds the committed copies equal to the built
# ones. The layout and the constraints are named once here, and VIEW_LAYOUT
# must be the layout that VIEW_SIGNOFF_CONFIG names.
VIEW_LAYOUT := $(FLOW_DIR)/signoff.def
VIEW_SDC := $(RELEASE_SDC)
VIEW_SDC_FILES := $(RELEASE_SDC_FILES)
VIEW_SIGNOFF_CONFIG := $(SIGNOFF_CONFIG)
VIEW_WORK := $(FLOW_DIR)/view_work
VIEW_EXTRACT := $(VIEW_WORK)/extract/parasitics
VIEW_CORNERS := slow typical fast
VIEW_SIGNOFF_CORNERS := SS TT FF
VIEW_ENV = $(BACKEND_ENV) SDC=$(VIEW_SDC) VIEW_DIR=$(VIEW_DIR) VIEW_WORK=$(VIEW_WORK) LAYOUT=$(VIEW_LAYOUT)
VIEW_HANDOFF_DIR := handoff/views
VIEW_SDC_NAMES := $(foreach mode,$(MODES),$(foreach kind,netlist $(VIEW_CORNERS),expander_$(mode)_$(kind).sdc))
VIEW_HANDOFF_FILES := $(VIEW_HANDOFF_DIR)/expander.lef $(VIEW_CORNERS:%=$(VIEW_HANDOFF_DIR)/expander_%.lib) \
  $(VIEW_SDC_NAMES:%=$(VIEW_HANDOFF_DIR)/%) $(VIEW_HANDOFF_DIR)/expander_clocks.csv
VIEW_FILES := $(VIEW_DIR)/expander.v $(VIEW_DIR)/expander.spef $(VIEW_HANDOFF_FILES:$(VIEW_HANDOFF_DIR)/%=$(VIEW_DIR)/%)

.PHONY: handoff-views view-parasitics
views: $(VIEW_FILES)
handoff-views: $(VIEW_HANDOFF_FILES)
view-parasitics: $(VIEW_DIR)/expander.spef

# PARASITICS
# Sign-off extracts each corner from its own database of the layout, with via
# resistances that the kit's rules lack, so the views take its files rather
# than an extraction of their own. Its check of the parasitics also times
# every mode, about 15 minutes in all. The macro Liberty is made from the
# recipe, because the Makefile names it after this file is read. The kit has
# one set of rules, so the corners must agree and one SPEF serves them all.
VIEW_EXTRACT_FILES := $(VIEW_SIGNOFF_CORNERS:%=$(VIEW_EXTRACT)/%.spef)

$(VIEW_EXTRACT_FILES) &: $(VIEW_LAYOUT) $(VIEW_SIGNOFF_CONFIG)
	$(MAKE) --no-print-directory $(MACRO_LIBS)
	mkdir -p $(VIEW_WORK)
	cmp $(VIEW_LAYOUT) $$(sed -n 's/^def = "\(.*\)"$$/\1/p' $(VIEW_SIGNOFF_CONFIG))
	signoff run $(VIEW_SIGNOFF_CONFIG) --only parasitics --out $(VIEW_WORK)/extract -j 4 \
	  > $(VIEW_WORK)/extract.log 2>&1 || { tail -20 $(VIEW_WORK)/extract.log; exit 1; }
	for spef in $(VIEW_EXTRACT_FILES); do test -s $$spef; done

$(VIEW_DIR)/expander.spef: $(VIEW_EXTRACT_FILES)
	mkdir -p $(@D)
	for spef in $(VIEW_EXTRACT_FILES); do cmp $< $$spef; done
	cp $< $@

$(VIEW_DIR)/expander.v $(VIEW_DIR)/expander.lef &: flow/views.tcl $(FLOW_SETTINGS) $(VIEW_LAYOUT)
	mkdir -p $(VIEW_DIR) $(VIEW_WORK)
	$(VIEW_ENV) $(PNR) flow/views.tcl 2>&1 | tee $(VIEW_WORK)/views.log

VIEW_SDC_INPUTS = flow/view_sdc.tcl flow/checks.tcl $(FLOW_SETTINGS) $(VIEW_LAYOUT) $(VIEW_DIR)/expander.spef \
  $(VIEW_SDC_FILES)

$(foreach kind,netlist $(VIEW_CORNERS),$(VIEW_DIR)/expander_func_$(kind).sdc) $(VIEW_DIR)/expander_clocks.csv &: \
  $(VIEW_SDC_INPUTS)
	mkdir -p $(VIEW_WORK)
	$(VIEW_ENV) MODE=func $(PNR) flow/view_sdc.tcl 2>&1 | tee $(VIEW_WORK)/views_sdc_func.log

# One session writes every SDC of a mode.
define view_sdc_rule
$(foreach kind,netlist $(VIEW_CORNERS),$(VIEW_DIR)/expander_$(1)_$(kind).sdc) &: $(VIEW_SDC_INPUTS)
	mkdir -p $(VIEW_WORK)
	$(VIEW_ENV) MODE=$(1) $(PNR) flow/view_sdc.tcl 2>&1 | tee $(VIEW_WORK)/views_sdc_$(1).log
endef
$(foreach mode,$(filter-out func,$(MODES)),$(eval $(call view_sdc_rule,$(mode))))

# The models' sessions take the timer settings of tools/model_timer.tcl, which
# is named here rather than in tools.mk because every stage of the flow hashes
# tools.mk.
VIEW_MODEL_TIMER := tools/model_timer.tcl

$(VIEW_DIR)/expander_%.lib: flow/timing_model.tcl $(VIEW_MODEL_TIMER) $(FLOW_SETTINGS) $(VIEW_LAYOUT) \
  $(VIEW_DIR)/expander.spef $(VIEW_DIR)/expander_func_netlist.sdc
	mkdir -p $(VIEW_WORK)
	$(VIEW_ENV) CORNER=$* MODEL_TIMER=$(VIEW_MODEL_TIMER) $(PNR) flow/timing_model.tcl 2>&1 | tee $(VIEW_WORK)/views_lib_$*.log

$(VIEW_HANDOFF_DIR)/%: $(VIEW_DIR)/%
	mkdir -p $(@D)
	cp $< $@

# PICTURE
# The full-colour image is reduced to a small palette to keep the file small.
doc/images/routed.png: $(FLOW_DIR)/$(SIGNOFF_SOURCE).def scripts/layout_image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(FLOW_DIR)/routed_full.png IMAGE_WIDTH=$(IMAGE_WIDTH) \
	  $(OPENROAD) -exit scripts/layout_image.tcl
	convert $(FLOW_DIR)/routed_full.png -colors 32 $@
