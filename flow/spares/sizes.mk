# spare cells: delay and slew of each size into the wire of its reach, at SS

SPARE_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SPARE_LIBS = $(addprefix $(SPARE_LIB_DIR)/,asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib)
SPARE_SIZE_CELLS = $(addsuffix _ASAP7_75t_L,SDFHx1 SDFHx3 SDFHx4 NAND2x1 NAND2x2 NOR2x1 NOR2x2 INVx1 INVx2 AO21x1 AO21x2 \
  AO22x1 AO22x2 OA211x2 XOR2x1 XOR2x2 BUFx2 BUFx4 HB1xp67)

# the second wire is the extraction's mean of the spine's hop wires (Spine wiring), 52% of it coupling
.PHONY: spare-sizes
spare-sizes:
	python3 -B flow/spares/sizes.py --liberty $(SPARE_LIBS) --rc $(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  --layers M2 M3 --coupling-share 0.4 --extracted 0.215 0.52 --lengths 30 50 --cells $(SPARE_SIZE_CELLS)
