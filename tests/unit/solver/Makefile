# =============================================================================
# Makefile
# Weight solver unit tests
# =============================================================================

ROOT      ?= $(abspath ../../..)
BUILD     ?= $(ROOT)/build/solver
SEED      ?= 1
CASES     ?= 400
PYTHON    ?= python3
VERILATOR ?= verilator

RTL       := $(ROOT)/rtl/irc_clock_gate.sv \
             $(ROOT)/rtl/irc_weight_solver.sv \
             $(ROOT)/rtl/irc_solver_snapshot.sv \
             $(ROOT)/rtl/irc_solver_reciprocal.sv \
             $(ROOT)/rtl/irc_solver_multiplier.sv \
             $(ROOT)/rtl/irc_solver_saturate.sv \
             $(ROOT)/rtl/irc_solver_weights.sv
BENCH     := $(CURDIR)/tb_weight_solver.sv
VECTORS   := $(BUILD)/vectors.mem
BINARY    := $(BUILD)/obj/Vtb_weight_solver

.PHONY: all lint model sim selftest clean

all: lint model sim selftest

lint:
	$(VERILATOR) --lint-only -Wall --top-module irc_weight_solver $(RTL)

# The unit reference against the project model
model:
	$(PYTHON) check_model.py --seed $(SEED)

$(VECTORS): gen_vectors.py solver_ref.py
	mkdir -p $(BUILD)
	$(PYTHON) gen_vectors.py --seed $(SEED) --random $(CASES) --output $@

$(BINARY): $(RTL) $(BENCH)
	$(VERILATOR) --binary --timing --assert --timescale 1ns/1ps -Wall -Wno-fatal -j 4 --top-module tb_weight_solver \
	  --Mdir $(BUILD)/obj $(RTL) $(BENCH)

sim: $(BINARY) $(VECTORS)
	$(BINARY) +vectors=$(VECTORS) +verilator+seed+$(SEED)

# Each run below must fail: a snapshot write during a solve, a wrong expected weight
selftest: $(BINARY) $(VECTORS)
	! $(BINARY) +vectors=$(VECTORS) +verilator+seed+$(SEED) +overlap > $(BUILD)/overlap.log 2>&1
	grep -q "snapshot_overlap" $(BUILD)/overlap.log
	! $(BINARY) +vectors=$(VECTORS) +verilator+seed+$(SEED) +corrupt > $(BUILD)/corrupt.log 2>&1
	grep -q "ERROR.*weights" $(BUILD)/corrupt.log

clean:
	rm -rf $(BUILD)/obj $(VECTORS)
