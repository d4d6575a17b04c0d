# Timing checks of a routed seed: hold and crossings in OpenSTA, interface budgets from the SDF

STA_DIR     := $(SYN_DIR)/seed$(SEED)/sta
STA_CLOCKS  := osc,eclk,sys,rx,dec,emmc,ctrl,capture
STA_QUIET   := osc,eclk
STA_CORNERS := fast slow

.PHONY: hold crossings interfaces timing-checks hold-case

# Liberty of the packed cells and netlist from the routed JSON, SDF per corner
$(STA_DIR)/netlist.v: $(SYN_DIR)/seed$(SEED)/routed.json syn/sta/prepare.py
	mkdir -p $(@D)
	$(PYTHON) syn/sta/prepare.py $< $(<D)/$(SYN_TOP).sdf --out $(@D)
	yosys -q -p "read_json $(@D)/netlist.json; write_verilog -noattr -norename $@.tmp"
	mv $@.tmp $@

# hold
$(STA_DIR)/hold_%.log: $(STA_DIR)/netlist.v syn/sta/hold.tcl syn/sta/clocks.sdc
	STA_DIR=$(@D) STA_CORNER=$* STA_CLOCKS=syn/sta/clocks.sdc sta -no_splash -exit syn/sta/hold.tcl > $@.tmp 2>&1; \
		echo "sta exit $$?" >> $@.tmp
	mv $@.tmp $@

hold: $(foreach corner,$(STA_CORNERS),$(STA_DIR)/hold_$(corner).log) syn/sta/hold_report.py
	$(PYTHON) syn/sta/hold_report.py $(foreach corner,$(STA_CORNERS),$(corner)=$(STA_DIR)/hold_$(corner).log) \
		--clocks $(STA_CLOCKS) --quiet-clocks $(STA_QUIET) > $(STA_DIR)/hold.txt; \
		status=$$?; cat $(STA_DIR)/hold.txt; exit $$status

# clock crossings
$(STA_DIR)/crossings_%.log: $(STA_DIR)/netlist.v syn/sta/crossings.tcl syn/sta/clocks.sdc
	STA_DIR=$(@D) STA_CORNER=$* STA_CLOCKS=syn/sta/clocks.sdc sta -no_splash -exit syn/sta/crossings.tcl > $@.tmp 2>&1; \
		echo "sta exit $$?" >> $@.tmp
	mv $@.tmp $@

crossings: $(foreach corner,$(STA_CORNERS),$(STA_DIR)/crossings_$(corner).log) syn/sta/crossings.py syn/sta/crossings.tsv
	$(PYTHON) syn/sta/crossings.py syn/sta/crossings.tsv \
		$(foreach corner,$(STA_CORNERS),$(corner)=$(STA_DIR)/crossings_$(corner)) \
		--netlist $(SYN_DIR)/seed$(SEED)/routed.json --rst $(STA_DIR)/crossings.rst > $(STA_DIR)/crossings.txt; \
		status=$$?; cat $(STA_DIR)/crossings.txt; exit $$status

# interface budgets
interfaces: $(SYN_DIR)/seed$(SEED)/routed.json syn/sta/interfaces.py syn/sta/interface_figures.tsv
	mkdir -p $(STA_DIR)
	$(PYTHON) syn/sta/interfaces.py $< $(<D)/$(SYN_TOP).sdf --figures syn/sta/interface_figures.tsv \
		--iodb $(SYN_IODB) --rst $(STA_DIR)/interfaces.rst > $(STA_DIR)/interfaces.txt; \
		status=$$?; cat $(STA_DIR)/interfaces.txt; exit $$status

# All three on one seed. Each runs even when one before it failed.
timing-checks:
	@failed=""; \
	for check in hold crossings interfaces; do \
	    $(MAKE) --no-print-directory $$check SEED=$(SEED) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "timing-checks SEED=$(SEED) failed:$$failed"; exit 1; fi; \
	echo "timing-checks SEED=$(SEED): hold, crossings and interfaces passed"

# planted hold case through nextpnr and OpenSTA
hold-case:
	syn/hold/run.sh $(BUILD)/hold-case

# floorplan of a routed seed: units, regions and block RAM columns
SYN_TILEGRID ?= $(dir $(SYN_IODB))tilegrid.json

.PHONY: floorplan
floorplan: $(SYN_DIR)/seed$(SEED)/floorplan.rst

$(SYN_DIR)/seed$(SEED)/floorplan.rst: $(SYN_DIR)/seed$(SEED)/routed.json syn/floorplan.py
	$(PYTHON) syn/floorplan.py $< --tilegrid $(SYN_TILEGRID) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@
