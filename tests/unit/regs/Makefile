# ============================================================================
# Makefile
# Register file and core control unit test
# ============================================================================

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/unit/regs
THREADS := 4

RTL := $(ROOT)/rtl/irc_pkg.sv        \
       $(ROOT)/rtl/irc_clock_gate.sv \
       $(ROOT)/rtl/irc_reset_sync.sv \
       $(ROOT)/rtl/irc_axil_regs.sv  \
       $(ROOT)/rtl/irc_core_ctrl.sv

BENCH := irc_regs_tb.sv

VERILATOR_FLAGS := --binary --timing -j $(THREADS) -Wno-fatal \
                   --top-module irc_regs_tb --Mdir $(BUILD)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: test lint clean

test: $(BUILD)/irc_regs_tb
	$(BUILD)/irc_regs_tb | tee $(BUILD)/run.log
	grep -q '^BENCH PASS' $(BUILD)/run.log

$(BUILD)/irc_regs_tb: $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) $(RTL) $(BENCH) -o irc_regs_tb

# Each unit lints clean on its own
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module irc_axil_regs $(RTL)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module irc_core_ctrl $(RTL)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module irc_reset_sync $(RTL)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module irc_clock_gate $(RTL)

clean:
	rm -rf $(BUILD)
