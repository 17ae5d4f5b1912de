# Pictures of both routed levels (scripts/layout_picture.tcl), the top with its tiles as blocks
PICTURE_DIR := build/pictures
PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_[RL]_1x_*.lef) \
	    $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_*.lef))

.PHONY: routed-pictures

routed-pictures:
	mkdir -p $(PICTURE_DIR)
	LEFS="$(PICTURE_LEFS)" DEF=build/ni_tile/final/ni_tile.def PNG=$(PICTURE_DIR)/ni_tile_routed.png UM_PER_PIXEL=0.1 \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_picture.tcl > $(PICTURE_DIR)/ni_tile.log 2>&1
	LEFS="$(PICTURE_LEFS) build/ni_tile/views/ni_tile.lef" DEF=build/amethyst_ni/final/amethyst_ni.def \
	    PNG=$(PICTURE_DIR)/amethyst_ni_routed.png UM_PER_PIXEL=0.5 \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_picture.tcl > $(PICTURE_DIR)/amethyst_ni.log 2>&1
	test -s $(PICTURE_DIR)/ni_tile_routed.png && test -s $(PICTURE_DIR)/amethyst_ni_routed.png
