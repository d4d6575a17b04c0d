# Quick checks of the decode lane against the bit-exact model
#
#   make -C tb/unit/lane check            stand-in decoder
#   make -C tb/unit/lane check DECODER=real

ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/lane/unit
DECODER ?= model
JOBS    ?= 3

# DECODER=real takes the three decoders from DECODER_DIR, which is every file
# there but the lane's own
DECODER_DIR ?= $(ROOT)/rtl/lane
NOT_DECODER := array_decoder bit_fetcher chunk_parser decode_lane lane_fifo match_copier output_window
ifeq ($(DECODER),real)
DECODER_FILES = $(filter-out $(patsubst %,$(DECODER_DIR)/%.sv,$(NOT_DECODER)),$(wildcard $(DECODER_DIR)/*.sv))
SYNTH_DECODER_FILES = $(DECODER_FILES)
else
DECODER_FILES = $(ROOT)/tb/unit/lane/array_decoder_model.sv
SYNTH_DECODER_FILES = $(ROOT)/tb/unit/lane/array_decoder_stub.sv
endif

LANE_FILES = $(ROOT)/rtl/common/sdp_ram.sv $(ROOT)/rtl/lane/lane_fifo.sv $(ROOT)/rtl/lane/bit_fetcher.sv \
             $(ROOT)/rtl/lane/chunk_parser.sv $(ROOT)/rtl/lane/match_copier.sv \
             $(ROOT)/rtl/lane/output_window.sv $(ROOT)/rtl/lane/decode_lane.sv

SIM   = $(BUILD)/$(DECODER)/lane_sim
CASES = $(BUILD)/lane_cases

.PHONY: check lint sim cases

$(CASES): lane_cases.cpp $(ROOT)/model/src/model.cpp $(ROOT)/model/src/model.h $(ROOT)/model/src/format.h
	mkdir -p $(BUILD)
	g++ -std=c++17 -O2 -Wall -Wextra -I$(ROOT)/model/src -o $@ lane_cases.cpp $(ROOT)/model/src/model.cpp

$(SIM): $(LANE_FILES) $(DECODER_FILES) lane_tb.sv
	mkdir -p $(BUILD)/$(DECODER)
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module lane_tb \
	    -Mdir $(BUILD)/$(DECODER)/obj -o $(SIM) $(LANE_FILES) $(DECODER_FILES) lane_tb.sv -j $(JOBS)

sim: $(SIM)

cases: $(CASES)
	cd $(BUILD) && $(CASES) offsets 1 offsets
	cd $(BUILD) && $(CASES) tokens 1 tokens
	cd $(BUILD) && $(CASES) rate 1 rate
	cd $(BUILD) && $(CASES) random 2 random 40
	cd $(BUILD) && $(CASES) small 3 small 200
	cd $(BUILD) && $(CASES) corrupt 4 corrupt 400
	cd $(BUILD) && $(CASES) timeout 5 timeout 20

lint:
	verilator --lint-only -Wall --top-module decode_lane $(LANE_FILES) $(DECODER_FILES)
	yosys -q -p "read_slang $(LANE_FILES) $(SYNTH_DECODER_FILES) --top decode_lane; hierarchy -check"

# every run must end in PASS, a missing line is a failure
check: cases sim
	./run_suites.sh $(SIM) $(BUILD)
