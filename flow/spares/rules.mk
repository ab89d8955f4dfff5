# spare groups: the planner that the layout stage calls, and the reach of the free spares on both routed levels

SPARE_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
SPARE_LEFS = $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a \
  fakeregfile_32x46 fakeram_256x64,--lef $(SPARE_LEF_DIR)/$(lef).lef)
SPARE_TOP_LEFS = $(SPARE_LEFS) --lef $(VRU_SLICE_LEF)
SPARE_CHECK_FILES = --classes flow/spares/classes.toml --mix flow/spares/mix.tsv

# the planner bars what the stage bars, with the stage's own settings; the top's rule adds the slice LEF, which the
# slice's rule cannot have because the slice's views are made after its spares
SPARE_PLAN = python3 -B flow/spares/spares.py plan $(SPARE_CHECK_FILES) $(SPARE_LEFS) --halo $(SPARE_HALO) \
  --channel $(SPARE_BLOCK_GAP) --obstruction-margin $(SPARE_OBSTRUCTION_MARGIN) --pin-margin $(SPARE_PIN_MARGIN)

SPARE_SLICE_DEF ?= $(SLICE_SPARE_RESULTS)/6_final.def
SPARE_TOP_DEF ?= build/vru/final.def
SPARE_OUT = build/spares

# both levels always run, and the target fails if either failed
.PHONY: spare-reach spare-reach-selftest
spare-reach:
	@mkdir -p $(SPARE_OUT)
	@failed=""; \
	python3 -B flow/spares/spares.py reach --level vru_slice --def $(SPARE_SLICE_DEF) $(SPARE_CHECK_FILES) $(SPARE_LEFS) \
	  --report $(SPARE_OUT)/reach_vru_slice.txt || failed="$$failed vru_slice"; \
	python3 -B flow/spares/spares.py reach --level vru --def $(SPARE_TOP_DEF) $(SPARE_CHECK_FILES) $(SPARE_TOP_LEFS) \
	  --report $(SPARE_OUT)/reach_vru.txt || failed="$$failed vru"; \
	test -z "$$failed" || { echo "spare reach failed:$$failed"; exit 1; }

spare-reach-selftest:
	@mkdir -p $(SPARE_OUT)/selftest
	@failed=""; \
	python3 -B flow/spares/selftest.py --level vru_slice --def $(SPARE_SLICE_DEF) $(SPARE_CHECK_FILES) $(SPARE_LEFS) \
	  --out $(SPARE_OUT)/selftest || failed="$$failed vru_slice"; \
	python3 -B flow/spares/selftest.py --level vru --def $(SPARE_TOP_DEF) $(SPARE_CHECK_FILES) $(SPARE_TOP_LEFS) \
	  --out $(SPARE_OUT)/selftest || failed="$$failed vru"; \
	test -z "$$failed" || { echo "spare reach self-test failed:$$failed"; exit 1; }
