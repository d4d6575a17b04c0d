# Gate-level smoke test of the synthesized image, outside CI

GATE_DIR    := $(abspath $(BUILD))/gate
GATE_DATDIR := $(shell yosys-config --datdir 2>/dev/null)

# Wrappers of the hard clock and I/O primitives stay black boxes in the
# netlist and run as their own simulation models, because Yosys has no
# simulation model of EHXPLLL, ECLKSYNCB, CLKDIVF, ODDRX2F, DELAYF or USRMCLK.
GATE_MODELS      := core_pll link_pll edge_clock ddr_in ddr_out ddr_out_x2 ddr_in_delay usrmclk_out
GATE_MODEL_FILES := $(foreach model,$(GATE_MODELS),$(filter %/$(model).sv,$(SYN_FILES)))

# Logic cells from Yosys's own models, and its generic cells for the
# tristate buffers that nextpnr places in the I/O cells. Its DP16KD is a
# black box, so the block RAMs run on the project's model of it instead.
GATE_CELL_MODELS := $(GATE_DATDIR)/ecp5/common_sim.vh $(GATE_DATDIR)/ecp5/ccu2c_sim.vh $(GATE_DATDIR)/simcells.v \
                    tb/gate/dp16kd.v

GATE_TB := tb/common/tb_util.sv tb/bfm/qspi_controller.sv tb/bfm/spi_flash.sv tb/bfm/emmc_device.sv \
           tb/bfm/soc_link.sv tb/top/tb_top.sv
GATE_TB_INCLUDES := $(wildcard tb/top/*.svh)

# Nets that the bench reads inside the image are kept and their state
# encoding left alone. Otherwise Yosys merges some of them into LUTs or
# recodes them one-hot, and the bench reads nothing or the wrong value.
GATE_KEEP := $(shell $(PYTHON) tb/gate/gate_shell.py --references --testbench $(GATE_TB) --include tb/common 2>/dev/null)

# the top_pins test, and the plain chunk scenario of top_chunks (about 9 ms
# of simulated time, over 20 minutes on the netlist)
GATE_PLUSARGS ?= +seed=1 +set=$(abspath tests/cases/smoke) +watch_us=100
GATE_CHUNKS   ?= +seed=4 +set=$(abspath tests/cases/smoke) +first_sequence=65500 +chunks +scenarios=plain \
                 +chunks_us=15000 +scenario_us=4000 +watch_us=20
GATE_JOBS     ?= 3

# GATE_FAULT=NET inverts the LUT that drives NET, into a run folder of its own
GATE_FAULT ?=
GATE_RUN   := $(GATE_DIR)/$(if $(GATE_FAULT),fault,clean)

.PHONY: gate-netlist gate-smoke gate-chunks gate-ram-check

gate-netlist: $(GATE_DIR)/netlist.json

# Synthesis as in the image flow, with the wrappers as black boxes. No
# instance sets DELAY_VALUE, so the parameter is dropped from the black box
# after checking that every instance keeps the default.
GATE_SYNTH := read_slang --allow-use-before-declare $(foreach model,$(GATE_MODELS),--blackboxed-module $(model)) \
              -v $(SYN_CELLS) $(SYN_FILES) --top $(SYN_TOP); \
              select -assert-none t:ddr_in_delay r:DELAY_VALUE!=0 %i; setparam -unset DELAY_VALUE t:ddr_in_delay; \
              setattr -set keep 1 $(foreach model,$(GATE_MODELS),t:$(model)); \
              setattr -set keep 1 -set fsm_encoding \"none\" $(foreach net,$(GATE_KEEP),w:$(net)); \
              synth_ecp5 -top $(SYN_TOP); rename $(SYN_TOP) $(SYN_TOP)_gates

$(GATE_DIR)/synth.stamp: FORCE
	@test -s $(SYN_LIST) || { echo "$(SYN_LIST) missing"; exit 1; }
	@mkdir -p $(@D)
	@test -n "$(GATE_KEEP)" || { echo "no testbench references found"; exit 1; }
	@$(PYTHON) syn/stamp.py $@ --text "$(YOSYS_VERSION)" --text '$(GATE_SYNTH)' $(SYN_LIST) $(SYN_FILES)

$(GATE_DIR)/netlist.json: $(GATE_DIR)/synth.stamp
	yosys -q -l $(@D)/yosys.log -p "$(GATE_SYNTH); tee -q -o $(@D)/utilization.txt stat; write_json $@.tmp"
	mv $@.tmp $@

$(GATE_RUN)/netlist.v: $(GATE_DIR)/netlist.json tb/gate/invert_lut.py $(if $(GATE_FAULT),FORCE)
	mkdir -p $(@D)
	$(if $(GATE_FAULT),$(PYTHON) tb/gate/invert_lut.py $< --module $(SYN_TOP)_gates --net '$(GATE_FAULT)' --output $(@D)/netlist.json,cp $< $(@D)/netlist.json)
	yosys -q -p "read_json $(@D)/netlist.json; write_verilog -noattr $@.tmp"
	mv $@.tmp $@

$(GATE_RUN)/shell.sv: $(GATE_RUN)/netlist.v tb/gate/gate_shell.py $(GATE_TB) $(GATE_TB_INCLUDES)
	$(PYTHON) tb/gate/gate_shell.py $(@D)/netlist.json --module $(SYN_TOP)_gates --shell $(SYN_TOP) \
	    --testbench $(GATE_TB) --include tb/common --black-box $(GATE_MODELS) --output $@

$(GATE_RUN)/sim: $(GATE_RUN)/shell.sv $(GATE_MODEL_FILES) tb/gate/dp16kd.v
	rm -rf $(@D)/obj
	/usr/bin/time -f "gate bench build %e s" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	    --x-assign unique --x-initial unique -j $(GATE_JOBS) --build-jobs $(GATE_JOBS) \
	    -I$(GATE_DATDIR)/ecp5 -Itb/common -DNO_INCLUDES --top-module tb_top --Mdir $(@D)/obj -o $@ \
	    $(GATE_TB) $(@D)/shell.sv $(@D)/netlist.v $(GATE_CELL_MODELS) $(GATE_MODEL_FILES) \
	    > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }
	tail -1 $(@D)/build.log

# The block RAM shapes of the image, synthesized alone, against their RTL on
# random traffic. This is the check of the DP16KD model.
GATE_RAM := $(GATE_DIR)/ram

$(GATE_RAM)/sim: rtl/common/sdp_ram.sv tb/gate/ram_check.sv tb/gate/tb_ram_check.sv tb/gate/dp16kd.v
	rm -rf $(@D) && mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang -v $(SYN_CELLS) rtl/common/sdp_ram.sv tb/gate/ram_check.sv --top ram_check; \
	    synth_ecp5 -top ram_check; rename ram_check ram_check_gates; write_verilog -noattr $(@D)/netlist.v"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	    -I$(GATE_DATDIR)/ecp5 -Itb/common -DNO_INCLUDES --top-module tb_ram_check --Mdir $(@D)/obj -o $@ \
	    tb/common/tb_util.sv tb/gate/tb_ram_check.sv tb/gate/ram_check.sv rtl/common/sdp_ram.sv \
	    $(@D)/netlist.v $(GATE_CELL_MODELS) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

gate-ram-check: $(GATE_RAM)/sim
	$(GATE_RAM)/sim +seed=1 > $(GATE_RAM)/run.log 2>&1; grep -E '^(RESULT|ERROR)' $(GATE_RAM)/run.log | head -5; \
	    grep -q '^RESULT PASS' $(GATE_RAM)/run.log

# The verdict is the bench's RESULT line, so a crash, a missing line or a
# run stopped at its time limit fails. Line buffering keeps the lines of a
# stopped run.
gate_run = cd $(GATE_RUN) && /usr/bin/time -f "gate bench run %e s" timeout $(3) stdbuf -oL ./sim $(1) > $(2).log 2>&1; \
	grep -E '^(top:|RESULT|ERROR)|gate bench|status' $(GATE_RUN)/$(2).log | head -40; \
	grep -q '^RESULT PASS' $(GATE_RUN)/$(2).log

gate-smoke: gate-ram-check $(GATE_RUN)/sim
	$(call gate_run,$(GATE_PLUSARGS),run,600)

gate-chunks: gate-ram-check $(GATE_RUN)/sim
	$(call gate_run,$(GATE_CHUNKS),chunks,3600)
