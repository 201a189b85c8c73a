# =============================================================================
# Makefile            Unit tests of the periphery units
# =============================================================================

ROOT      := $(abspath ../../..)
BUILD     := $(ROOT)/build/unit/periphery
VERILATOR ?= verilator
THREADS   ?= 2
LANES     ?= 8 4

RTL    := $(ROOT)/rtl
MODELS := $(ROOT)/tb/models/fakeram_256x128.sv $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv

# The package is copied with LANES replaced, so that both lane counts build
# from the same checkout.
residual_FILES    := $(RTL)/irec_clock_gate.sv $(RTL)/irec_sram.sv $(RTL)/irec_residual.sv $(MODELS)
line_buffer_FILES := $(RTL)/irec_clock_gate.sv $(RTL)/irec_sram.sv $(RTL)/irec_line_buffer.sv $(MODELS)
registers_FILES   := $(RTL)/irec_sync.sv $(RTL)/irec_register_port.sv $(RTL)/irec_metal_tie.sv $(RTL)/irec_registers.sv
skid_buffer_FILES := $(RTL)/irec_skid_buffer.sv
write_queue_FILES := $(RTL)/irec_clock_gate.sv $(RTL)/irec_reconstruct.sv $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv

TESTS := residual line_buffer registers skid_buffer write_queue
RUNS  := $(foreach lanes,$(LANES),$(addsuffix -$(lanes),$(TESTS)))

# -----------------------------------------------------------------------------
# Build and run each test at each lane count, then require its pass line
# -----------------------------------------------------------------------------

.PHONY: all $(RUNS)

all: $(RUNS)

test  = $(firstword $(subst -, ,$@))
lanes = $(lastword $(subst -, ,$@))
dir   = $(BUILD)/lanes$(lanes)/$(test)

$(RUNS):
	@mkdir -p $(dir)
	sed 's/^\( *localparam int LANES *= *\)[0-9]*;/\1$(lanes);/' $(RTL)/irec_pkg.sv > $(dir)/irec_pkg.sv
	grep -q 'localparam int LANES *= *$(lanes);' $(dir)/irec_pkg.sv
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --top-module $(test)_tb -Mdir $(dir) -o sim $(dir)/irec_pkg.sv $($(test)_FILES) $(test)_tb.sv \
	  > $(dir)/build.log 2>&1 || (tail -20 $(dir)/build.log; exit 1)
	@echo "$(test) at $(lanes) lanes"
	@cd $(ROOT) && $(dir)/sim > $(dir)/run.log 2>&1; status=$$?; \
	  grep -E "pass|PASS|FAIL|ERROR|Error|cycles|checked|words|trials" $(dir)/run.log | awk 'NR <= 40 || /^(PASS|FAIL)/'; \
	  [ $$status -eq 0 ] || echo "ERROR: the simulation exited with status $$status"; \
	  [ $$status -eq 0 ] && grep -q "^PASS $(test)_tb" $(dir)/run.log

# -----------------------------------------------------------------------------
# Fault run: one expected line buffer write changed
# -----------------------------------------------------------------------------

# Passes only when the write check reports the changed write. Write 3 is
# the first to wait in queue entry 3 while the queue is full.
WRONG_WRITE ?= 3

.PHONY: write_queue_fault

write_queue_fault: $(addprefix write_queue-,$(LANES))
	@for lanes in $(LANES); do \
	  dir=$(BUILD)/lanes$$lanes/write_queue; \
	  (cd $(ROOT) && $$dir/sim +wrong_write=$(WRONG_WRITE) > $$dir/fault.log 2>&1); \
	  echo "write_queue at $$lanes lanes with write $(WRONG_WRITE) expected wrong: $$(grep -E '^(PASS|FAIL)' $$dir/fault.log)"; \
	  grep -m 1 '^ERROR: .* line buffer write $(WRONG_WRITE) ' $$dir/fault.log \
	  || { echo "ERROR: the write check missed the changed write"; exit 1; }; \
	done
