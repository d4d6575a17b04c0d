# Array decoder unit testbench: make -C tb/unit/decoder [run|mutants]
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/decoder/unit
JOBS  ?= 3

# every decoder source, which is rtl/lane less the lane's own files
LANE_FILES := array_decoder bit_fetcher chunk_parser decode_lane lane_fifo match_copier output_window
RTL := $(filter-out $(patsubst %,$(ROOT)/rtl/lane/%.sv,$(LANE_FILES)),$(wildcard $(ROOT)/rtl/lane/*.sv)) \
       $(ROOT)/rtl/common/sdp_ram.sv

FORMS := literal offset token_length
form_literal      := 0
form_offset       := 1
form_token_length := 2

VERILATOR_FLAGS := --cc --exe --build -j $(JOBS) -Wall -Wno-fatal -CFLAGS "-O1 -std=c++17"

.PHONY: run clean mutants

# every form runs, and the target fails if any of them failed
run: $(patsubst %,$(BUILD)/%/Vdecoder,$(FORMS))
	failed=0; for form in $(FORMS); do $(BUILD)/$$form/Vdecoder || failed=1; done; exit $$failed

$(BUILD)/%/Vdecoder: $(RTL) decoder_tb.cpp
	rm -rf $(BUILD)/$* && mkdir -p $(BUILD)/$*
	verilator $(VERILATOR_FLAGS) --top-module $*_decoder --prefix Vdecoder -Mdir $(BUILD)/$* \
	    -CFLAGS '-DDECODER_HEADER=\"Vdecoder.h\" -DDECODER_CLASS=Vdecoder -DDECODER_FORM=$(form_$*)' \
	    $(RTL) $(abspath decoder_tb.cpp) > $(BUILD)/$*.build.log 2>&1 \
	    || { tail -30 $(BUILD)/$*.build.log; exit 1; }

clean:
	rm -rf $(BUILD)

# planted bugs: every mutant copy of the RTL must make the testbench fail
mutants:
	BUILD=$(BUILD) JOBS=$(JOBS) ./mutants.sh
