# Synthesis, packing, place and route and bitstream of the image

BUILD  ?= build
PYTHON ?= python3
# The committed seed: of seeds 1 to 8 at cf25f77, seeds 1, 3, 5 and 8 met
# every clock (run record Whole image after the lane report queue).
# tools/full.py reads both defaults from here.
SEED   ?= 1
SEEDS  ?= 1 2 3 4

SYN_TOP   := asset_decompressor_top
SYN_DIR   := $(BUILD)/syn
SYN_LIST  := rtl/top/files.txt
SYN_FILES := $(shell sed -e 's/\#.*//' -e '/^[[:space:]]*$$/d' $(SYN_LIST) 2>/dev/null)
SYN_LPF   := constr/asset_decompressor.lpf
SYN_IODB  ?= /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json
SYN_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v

YOSYS_VERSION   := $(shell yosys -V 2>&1)
NEXTPNR_VERSION := $(shell nextpnr-ecp5 --version 2>&1)
ECPPACK_VERSION := $(shell ecppack --help 2>&1 | head -1)

.PHONY: synth pins pack route bitstream route-seeds breakdown FORCE

synth: $(SYN_DIR)/$(SYN_TOP).json
pins: $(SYN_DIR)/pins.txt
pack: $(SYN_DIR)/pack/packed.json
route: $(SYN_DIR)/seed$(SEED)/summary.txt $(SYN_DIR)/seed$(SEED)/placement.png
bitstream: $(SYN_DIR)/seed$(SEED)/$(SYN_TOP).bit
route-seeds: $(foreach seed,$(SEEDS),$(SYN_DIR)/seed$(seed)/summary.txt)

# Each stage depends on a stamp that changes only with the content of its
# inputs, its settings or its tool version.
$(SYN_DIR)/synth.stamp: FORCE
	@test -s $(SYN_LIST) || { echo "$(SYN_LIST) missing"; exit 1; }
	@$(PYTHON) syn/stamp.py $@ --text "$(YOSYS_VERSION)" --text "$(SYN_SETTINGS)" $(SYN_LIST) $(SYN_FILES) syn/flow.mk

$(SYN_DIR)/place.stamp: FORCE
	@$(PYTHON) syn/stamp.py $@ --text "$(NEXTPNR_VERSION)" --text "$(PNR_SETTINGS)" $(SYN_LPF) syn/flow.mk

$(SYN_DIR)/pins.stamp: FORCE
	@$(PYTHON) syn/stamp.py $@ $(SYN_LPF) $(SYN_IODB) syn/check_pins.py

# synthesis: wide-LUT muxes stay on, they were faster on the scheduler
# The common dual-clock FIFO names a pointer before declaring it, hence
# --allow-use-before-declare.
SYN_SETTINGS := read_slang --allow-use-before-declare; synth_ecp5

$(SYN_DIR)/$(SYN_TOP).json: $(SYN_DIR)/synth.stamp
	yosys -q -l $(SYN_DIR)/yosys.log -p "read_slang --allow-use-before-declare -v $(SYN_CELLS) $(SYN_FILES) --top $(SYN_TOP); synth_ecp5 -top $(SYN_TOP) -json $@.tmp; tee -q -o $(SYN_DIR)/utilization.txt stat"
	mv $@.tmp $@

# per-module breakdown with the hierarchy kept, of the image or of one unit
# (make breakdown BREAKDOWN_TOP=decode_lane BREAKDOWN_LIST=rtl/lane/decode_lane.files)
BREAKDOWN_TOP   ?= $(SYN_TOP)
BREAKDOWN_LIST  ?= $(SYN_LIST)
BREAKDOWN_FILES := $(shell sed -e 's/\#.*//' -e '/^[[:space:]]*$$/d' $(BREAKDOWN_LIST) 2>/dev/null)
BREAKDOWN_DIR   := $(BUILD)/breakdown/$(BREAKDOWN_TOP)

breakdown: $(BREAKDOWN_DIR)/breakdown.md

$(BREAKDOWN_DIR)/synth.stamp: FORCE
	@test -s $(BREAKDOWN_LIST) || { echo "$(BREAKDOWN_LIST) missing"; exit 1; }
	@$(PYTHON) syn/stamp.py $@ --text "$(YOSYS_VERSION)" --text "$(BREAKDOWN_TOP)" $(BREAKDOWN_LIST) $(BREAKDOWN_FILES) syn/flow.mk

$(BREAKDOWN_DIR)/stat.json: $(BREAKDOWN_DIR)/synth.stamp
	yosys -q -l $(@D)/yosys.log -p "read_slang --keep-hierarchy --allow-use-before-declare -v $(SYN_CELLS) $(BREAKDOWN_FILES) --top $(BREAKDOWN_TOP); synth_ecp5 -noflatten -top $(BREAKDOWN_TOP); tee -q -o $(@D)/stat.txt stat; tee -q -o $@.tmp stat -json; write_json $(@D)/netlist.json"
	mv $@.tmp $@

$(BREAKDOWN_DIR)/breakdown.md: $(BREAKDOWN_DIR)/stat.json syn/breakdown.py
	$(PYTHON) syn/breakdown.py $< --netlist $(@D)/netlist.json --top $(BREAKDOWN_TOP) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	@echo "breakdown in $@"

# pin plan against the package
$(SYN_DIR)/pins.txt: $(SYN_DIR)/pins.stamp $(SYN_DIR)/$(SYN_TOP).json
	$(PYTHON) syn/check_pins.py $(SYN_LPF) --iodb $(SYN_IODB) --netlist $(SYN_DIR)/$(SYN_TOP).json --top $(SYN_TOP) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

# packing and place and route
# router1 gave 17 to 22 MHz more than router2 on dec at the same route time
# once the image was below 60% of the logic cells (record Router choice for
# the whole image)
PNR_SETTINGS := --85k --package CABGA381 --speed 8 --placer static --router router1

$(SYN_DIR)/pack/packed.json: $(SYN_DIR)/$(SYN_TOP).json $(SYN_DIR)/place.stamp $(SYN_DIR)/pins.txt
	mkdir -p $(@D)
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $< --lpf $(SYN_LPF) \
		--pack-only --write $@.tmp -q -l $(@D)/nextpnr.log
	mv $@.tmp $@

$(SYN_DIR)/seed%/routed.json: $(SYN_DIR)/$(SYN_TOP).json $(SYN_DIR)/place.stamp $(SYN_DIR)/pins.txt
	mkdir -p $(@D)
	rm -f $(@D)/report.json
	nextpnr-ecp5 $(PNR_SETTINGS) --seed $* --json $< --lpf $(SYN_LPF) \
		--report $(@D)/report.json --textcfg $(@D)/$(SYN_TOP).config --sdf $(@D)/$(SYN_TOP).sdf \
		--write $@.tmp -q -l $(@D)/nextpnr.log \
		|| { $(PYTHON) syn/report.py $(@D)/report.json $(@D)/nextpnr.log > $(@D)/summary.failed; cat $(@D)/summary.failed; exit 1; }
	mv $@.tmp $@

$(SYN_DIR)/seed%/summary.txt: $(SYN_DIR)/seed%/routed.json syn/report.py
	$(PYTHON) syn/report.py $(@D)/report.json $(@D)/nextpnr.log > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

$(SYN_DIR)/seed%/placement.png: $(SYN_DIR)/seed%/routed.json syn/placement_png.py
	$(PYTHON) syn/placement_png.py $< $@

# bitstream
$(SYN_DIR)/seed%/$(SYN_TOP).bit: $(SYN_DIR)/seed%/routed.json
	ecppack --compress $(@D)/$(SYN_TOP).config $@

FORCE:

.SECONDARY:

$(SYN_DIR)/synth.stamp $(SYN_DIR)/place.stamp $(SYN_DIR)/pins.stamp: | $(SYN_DIR)
$(SYN_DIR):
	mkdir -p $@
