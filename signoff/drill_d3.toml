# =============================================================================
# drill_d3.toml      Sign-off of ECO drill D3
# =============================================================================

# D3: the late staging copy mended by a metal-only rewire, with METAL bit 0 set.
# The design is the patched copy of the base's RTL that make drill-d3
# writes, and the layout is the ECO stage's own.
include  = "signoff/irec.limits.toml"
name     = "irec-d3"
design   = "build/drill_d3/eco/design.json"
patience = 3

[files]
synth = "build/drill_d3/eco/synth_eco/irec.v"
def   = "build/drill_d3/eco/final/irec.def"
gds   = "build/drill_d3/eco/final/irec.gds"

# -----------------------------------------------------------------------------
# Frozen base layers
# -----------------------------------------------------------------------------

# Every cell of the base, fill included, stays where it is with its own
# master, and the pins and outline stay too. Only wires and vias change.
[frozen]
start  = "build/drill_d3/base/final/irec.def"
keep   = ["base_layers", "pins", "outline"]
reason = "a metal-only change: spare cells are connected, and no cell is added, removed, resized or moved"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/irec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/irec_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

# -----------------------------------------------------------------------------
# Scan, added after synthesis
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan flip-flops and stitched after the floorplan"

# -----------------------------------------------------------------------------
# Crossings between reg_clk and clk
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_port.request", "u_registers.bank_ack"]
reason = "four-phase handshake of the register port: each side sees the other's flag through a two-stage synchronizer and changes its own only after seeing it"

[[crossing]]
scheme = "reset"
from   = ["u_register_port.port_reset_n"]
reason = "the register port's reset enters the core side through a reset synchronizer, so that the core side of the handshake is reset with the port"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.request_data", "u_register_port.request_write", "u_register_port.request_word"]
reason = "loaded before the request rises and held until the acknowledge falls; the core side reads them only in an access, which follows from the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.bank_rdata"]
reason = "loaded before the acknowledge rises and held until the request falls; the port loads reg_rdata only on the synchronized acknowledge"

# -----------------------------------------------------------------------------
# Inputs that the interface leaves unread
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["desc_data[60]", "desc_data[61]"]
reason = "descriptor bits 61:60 are ignored by the interface specification (section 3) in every kind"

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words at byte addresses, and the interface specification ignores address bits 1:0"

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------

[[coverage.exclude]]
module = "irec_sequencer"
text   = ["end else if (kind[1]) begin"]
reason = "the descriptor kind has two bits, and the branches above decode all four values, so the final else is never taken"

[[coverage.exclude]]
module = "irec_sequencer"
text   = ["default: begin"]
reason = "the descriptor decoder has six states in a three-bit code, and no input leads to the two unused codes"

[[coverage.exclude]]
module = "irec_residual"
text   = ["if (alloc_valid && !alloc.picture_start) begin"]
reason = "the sequencer sends no CU entry while it realigns and withdraws the pending one with the abandon that starts a residual realignment, so no CU entry reaches the residual unit while it realigns"

[[coverage.exclude]]
module = "irec_left_column"
text   = ["write_row[6:2] + 5'd1 == 5'(row / 4) && write_mask[4 + row % 4]"]
reason = "with LANES = 4 no segment pairs two lines, so a write covers one group of four rows and never sets the mask bits of the next group"

[[coverage.exclude]]
module = "irec_reconstruct"
text   = ["(write_tile > 2'(OUTPUT_TILES - 1))", "(read_tile > 2'(OUTPUT_TILES - 1))"]
reason = "the tile pointers are reset to 0 and wrap after OUTPUT_TILES - 1, so the code that these clamps catch is reached only from a start without reset"

[[coverage.exclude]]
module = "irec_registers"
text   = ["WORD_REVISION:   read_value"]
reason = "the top-level testbench does not read 0x28, so REVISION is read by its own unit test (tests/unit/revision) instead"

# -----------------------------------------------------------------------------
# Left to the release
# -----------------------------------------------------------------------------

# The planted faults and the committed views belong to the release and are
# judged by signoff/irec.toml. A fault's patch edits rtl/ of a copy of the
# project, which this design does not read, and the views are built from the
# release's own layout.
