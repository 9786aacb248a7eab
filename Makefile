# willamette-etx: RTL to GDS and hand-off views, the project's own checks,
# continuous integration and sign-off

.DEFAULT_GOAL := all

include tools/tools.mk
include tools/sim.mk
include tools/checks.mk
include tools/backend_tools.mk
include flow/flow.mk
include flow/backend.mk
include tools/equivalence.mk
include scripts/checks/checks.mk

.PHONY: all ci signoff signoff-run model-tests readme-picture

all: gds views picture check-floorplan

# the test command of the README
ci:
	scripts/ci.sh

# the README's picture of the routed layout, half a micron a pixel
readme-picture: $(PNR_DIR)/10_final.def
	PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath doc/layout.png) PICTURE_RESOLUTION=0.5 \
	  $(VIEWER_RUN) flow/picture.tcl > $(PNR_DIR)/logs/readme_picture.log 2>&1 || { tail -30 $(PNR_DIR)/logs/readme_picture.log; exit 1; }

# reference model, and the decode check of every case stream
model-tests:
	python3 -m pytest -q tests/model tests/test_streams.py

# sign-off rebuilds everything first, then runs the sign-off command and our own checks
signoff: all checks signoff-run

signoff-run:
	signoff run signoff/willamette_etx.toml
