# pictures of the routed levels for the README, from the final databases
IMAGE_TOP_DATABASE ?= $(TOP_RESULTS)/6_final.odb
IMAGE_PORT_DATABASE ?= $(PORT_RESULTS)/6_final.odb
IMAGE_TOP_RUN ?= the top's final database
IMAGE_PORT_RUN ?= the partition's final database
LAYOUT_IMAGE = openroad -python -no_splash -threads 1 $(FLOW_DIR)/common/layout_image.py
IMAGE_PREREQUISITES = $(if $(filter $(TOP_RESULTS)/6_final.odb,$(IMAGE_TOP_DATABASE)),flow-top-final) \
	$(if $(filter $(PORT_RESULTS)/6_final.odb,$(IMAGE_PORT_DATABASE)),flow-port-final)

.PHONY: images
images: | $(IMAGE_PREREQUISITES)
	$(LAYOUT_IMAGE) $(IMAGE_TOP_DATABASE) runs/marten_rsi_route.png 1 --layers M2,M3,M4,M5,M6,M7 \
		--inside rsi_port $(IMAGE_PORT_DATABASE) --names 'u_port?' --source "$(IMAGE_TOP_RUN)"
	$(LAYOUT_IMAGE) $(IMAGE_TOP_DATABASE) runs/marten_rsi_north.png 5 --window 350 140 542 179.28 \
		--layers M6,M7 --solid-cells --wire-opacity 0.6 --inside rsi_port $(IMAGE_PORT_DATABASE) \
		--label 382 148 u_port2 --label 420.4 148 channel --label 489 148 u_port3 --source "$(IMAGE_TOP_RUN)"
	$(LAYOUT_IMAGE) $(IMAGE_TOP_DATABASE) runs/marten_rsi_channel.png 5.5 --window 62 96 226 179.28 \
		--layers M2,M3,M4,M5,M6,M7 --solid-cells --wire-opacity 0.5 --clock-wires --inside rsi_port $(IMAGE_PORT_DATABASE) \
		--label 100 110 u_port0 --label 188 110 u_port1 --label 144.1 125 channel \
		--label 76 160 "tap u_port0" --label 211 160 "tap u_port1" --source "$(IMAGE_TOP_RUN)"
	$(LAYOUT_IMAGE) $(IMAGE_TOP_DATABASE) runs/marten_rsi_htree.png 1 --window 0 148 1117.152 179.28 --stretch 4 \
		--clock-tree --names 'u_port?' --label 580 175 clk --source "$(IMAGE_TOP_RUN)"
	$(LAYOUT_IMAGE) $(IMAGE_PORT_DATABASE) runs/rsi_port_route.png 4 --layers M4,M5 --solid-cells --wire-opacity 0.5 \
		--label 8.8 44 "way 0" --label 117.4 44 "way 1" --label 8.8 139 "bank 0" --label 52.6 139 "bank 2" \
		--label 73.6 139 "bank 1" --label 117.4 139 "bank 3" --source "$(IMAGE_PORT_RUN)"
