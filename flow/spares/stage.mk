# spare groups on the routed databases of both levels

SPARE_MIX = flow/spares/mix.tsv
SPARE_CLASSES = flow/spares/classes.toml
SPARE_PLAN_FILES = flow/spares/spares.py $(SPARE_MIX) $(SPARE_CLASSES)

# keep-outs, in um: the memories' halo, channels between blocks up to this wide (the slices stand 5 um apart), a margin round the trunk's keep-out and
# every other obstruction, and the rows beside the pin edges
SPARE_HALO = 2
SPARE_BLOCK_GAP = 6
SPARE_OBSTRUCTION_MARGIN = 1
SPARE_PIN_MARGIN = 5
# a cell goes to the nearest free sites within this distance of its group's point, in um, with a site free on either
# side and two tracks of the access layer over each pin that the start's wires leave free; the slice's rows and
# tracks are full enough that 8 um left a flop with no place
SPARE_SEARCH = 12
SPARE_PAD_SITES = 1
SPARE_ACCESS_LAYER = M2
SPARE_OPEN_TRACKS = 2
# every net whose wires or pins come within this distance of a touched net's pins, in um, is held while routing;
# spares that the router still finds shut in are moved, up to this many
SPARE_HOLD_MARGIN = 10
SPARE_MOVES = 20
SPARE_STAGE_ENV = SPARE_HOOKS=$(VRU_LAYOUT_HOOKS) SPARE_MIX=$(SPARE_MIX) SPARE_HALO=$(SPARE_HALO) \
  SPARE_BLOCK_GAP=$(SPARE_BLOCK_GAP) SPARE_OBSTRUCTION_MARGIN=$(SPARE_OBSTRUCTION_MARGIN) SPARE_TRUNK_RULE=clock_trunk \
  SPARE_PIN_MARGIN=$(SPARE_PIN_MARGIN) SPARE_SEARCH=$(SPARE_SEARCH) SPARE_PAD_SITES=$(SPARE_PAD_SITES) \
  SPARE_ACCESS_LAYER=$(SPARE_ACCESS_LAYER) SPARE_OPEN_TRACKS=$(SPARE_OPEN_TRACKS) SPARE_HOLD_MARGIN=$(SPARE_HOLD_MARGIN) \
  SPARE_MOVES=$(SPARE_MOVES)

# the slice: the stage reads the routed database of the flow's base variant and writes the spares variant, which the
# flow then finishes as it finishes the base
SLICE_SPARE_RUN = $(subst FLOW_VARIANT=base,FLOW_VARIANT=spares,$(SLICE_STAGE_RUN))
SLICE_SPARE_FINAL = $(addprefix $(SLICE_SPARE_RESULTS)/6_final.,odb def spef v)
SLICE_FILL_CELLS = $(foreach vt,L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
  DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
SLICE_SPARE_ENV = $(SPARE_STAGE_ENV) SPARE_TAP_ROOTS= SPARE_POINTS=$(SLICE_BUILD)/spare_points.tsv SPARE_REPORTS=$(SLICE_BUILD)/reports \
  SPARE_LOG=$(SLICE_LOGS)/spares.log SPARE_BOTTOM_LAYER=M2 SPARE_TOP_LAYER=M6 SPARE_FILL_CELLS="$(SLICE_FILL_CELLS)"

# a plan of the same points keeps its date, so that a change of the planner alone redoes no layout
$(SLICE_BUILD)/spare_points.tsv: $(SLICE_RESULTS)/6_final.def $(SPARE_PLAN_FILES)
	$(SPARE_PLAN) --level vru_slice --def $< --out $@.part > $(SLICE_BUILD)/spare_plan.log 2>&1 \
	  || { tail -20 $(SLICE_BUILD)/spare_plan.log; exit 1; }
	cmp -s $@.part $@ && rm $@.part || mv $@.part $@

$(SLICE_SPARE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_route.odb $(SLICE_BUILD)/spare_points.tsv flow/spares/stage.tcl \
  $(VRU_LAYOUT_HOOKS)
	mkdir -p $(@D) $(SLICE_LOGS)
	cp $(SLICE_RESULTS)/5_route.sdc $(@D)/5_route.sdc
	$(SLICE_SPARE_ENV) SPARE_IN=$< SPARE_OUT=$@ $(LAYOUT_RUN) -threads $(SLICE_CORES) flow/spares/stage.tcl \
	  > $(SLICE_LOGS)/spares.log 2>&1 || { tail -20 $(SLICE_LOGS)/spares.log; exit 1; }
	cat $(SLICE_BUILD)/reports/spares.txt

$(SLICE_SPARE_FINAL) &: $(SLICE_SPARE_RESULTS)/5_route.odb
	$(SLICE_SPARE_RUN) do-finish > $(SLICE_LOGS)/spares_finish.log 2>&1 || { tail -20 $(SLICE_LOGS)/spares_finish.log; exit 1; }

$(SLICE_SPARE_RESULTS)/6_final.gds: $(SLICE_SPARE_RESULTS)/6_final.def
	$(SLICE_SPARE_RUN) do-gds > $(SLICE_LOGS)/spares_gds.log 2>&1 || { tail -20 $(SLICE_LOGS)/spares_gds.log; exit 1; }
