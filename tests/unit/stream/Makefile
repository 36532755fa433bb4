# ============================================================================
# Makefile
# Stream unit tests: lint, vectors, benches
# ============================================================================

SHELL     := /bin/bash
ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/stream
VERILATOR ?= verilator
PYTHON    ?= python3
JOBS      ?= 4

RTL_DIR   ?= $(ROOT)/rtl
TEST_DIR  := $(abspath .)
VECTORS   := $(BUILD)/vectors

PACKAGE   := $(RTL_DIR)/irc_pkg.sv
UNITS     := irc_passthrough irc_deskew irc_regressor irc_combiner irc_slicer irc_out_fifo
STREAM    := $(PACKAGE) \
             $(RTL_DIR)/irc_stream_fifo.sv \
             $(RTL_DIR)/irc_deskew.sv \
             $(RTL_DIR)/irc_regressor.sv \
             $(RTL_DIR)/irc_combiner.sv \
             $(RTL_DIR)/irc_slicer.sv \
             $(RTL_DIR)/irc_out_fifo.sv \
             $(RTL_DIR)/irc_passthrough.sv

SIM_FLAGS  := --binary --timing --assert -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style
LINT_FLAGS := --lint-only -Wall -Wno-UNUSEDPARAM

# ----------------------------------------------------------------------------
# Deskew cases: name, skew (negative when branch 0 lags), reset start and
# length in cycles, frame whose marker is dropped on branch 1, expectation
# ----------------------------------------------------------------------------

DESKEW_CASES := skew0:0:-1:16:-1:frame1 \
                skew8:8:-1:16:-1:frame1 \
                skew8_branch0:-8:-1:16:-1:frame1 \
                skew9:9:-1:16:-1:none \
                skew9_branch0:-9:-1:16:-1:none \
                research:5:60:48:-1:frame2 \
                mismatch:3:-1:16:2:frame1

.PHONY: all lint vectors datapath deskew stream passthrough clean

all: lint passthrough datapath deskew stream

lint:
	@for unit in $(UNITS); do \
	  $(VERILATOR) $(LINT_FLAGS) $(STREAM) --top-module $$unit || exit 1; \
	  echo "PASS lint $$unit"; \
	done

vectors:
	@mkdir -p $(VECTORS)
	$(PYTHON) $(TEST_DIR)/gen_vectors.py $(VECTORS)

$(BUILD)/%/sim: $(TEST_DIR)/%.sv $(STREAM)
	@mkdir -p $(BUILD)/$*
	$(VERILATOR) $(SIM_FLAGS) --top-module $* -Mdir $(BUILD)/$* -o sim $(STREAM) $< > $(BUILD)/$*/build.log

passthrough: $(BUILD)/tb_passthrough/sim
	$<

datapath: $(BUILD)/tb_datapath/sim vectors
	$< +vectors=$(VECTORS)

stream: $(BUILD)/tb_stream/sim vectors
	$< +vectors=$(VECTORS) +ready=1
	$< +vectors=$(VECTORS) +ready=0
	$< +vectors=$(VECTORS) +ready=2

deskew: $(BUILD)/tb_deskew/sim
	@status=0; \
	for case in $(DESKEW_CASES); do \
	  IFS=: read name skew start length drop expect <<< "$$case"; \
	  $< +skew=$$skew +frames=5 +reset_start=$$start +reset_length=$$length \
	     +drop_marker=$$drop +log=$(BUILD)/deskew_$$name.log > /dev/null || status=1; \
	  $(PYTHON) $(TEST_DIR)/check_deskew.py $(BUILD)/deskew_$$name.log $$expect || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)
