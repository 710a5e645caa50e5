# Layout pictures for the README

PICTURE_LEF := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

.PHONY: tile-picture column-picture

# draw the routed tile from its final DEF
tile-picture: build/tile/final.odb
	@mkdir -p doc/images
	python3 flow/common/picture.py build/tile/final.def doc/images/tile_final.png $(addprefix --lef ,$(PICTURE_LEF))

# draw the routed column, with the tiles and the PLL as blocks
column-picture: $(COLUMN_FINAL)/final.odb
	@mkdir -p doc/images
	python3 flow/common/picture.py $(COLUMN_FINAL)/final.def doc/images/column_final.png --size 640 \
	  $(addprefix --lef ,$(PICTURE_LEF) build/tile/views/tmt_tile.lef views/tmt_pll/tmt_pll.lef)
