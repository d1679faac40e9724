# ---------------------------------------------------------------------------
# project.mk : pictures and records kept in runs/
# ---------------------------------------------------------------------------
RUN_NAME ?= latest
RUN_IMAGE ?= $(PNR_DIR)/6_detail_place.png

.PHONY: run-picture

# A small copy of the layout picture for the README and the run record
run-picture: $(RUN_IMAGE)
	convert $(RUN_IMAGE) -resize 640x runs/$(RUN_NAME).png
