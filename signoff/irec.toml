# =============================================================================
# irec.toml           Sign-off configuration of the irec block
# =============================================================================

include = "signoff/irec.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth/irec.v"
def   = "build/flow/final/irec.def"
gds   = "build/flow/final/irec.gds"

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
from   = ["u_register_port.request", "u_registers.bank_ack", "u_registers.bank_held", "u_register_port.held_seen"]
reason = "four-phase handshakes of the register port, the access and the hold after a core reset: each side sees the other's flag through a two-stage synchronizer and changes its own only after seeing it"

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
# Planted faults, each caught by the testbench
# -----------------------------------------------------------------------------

[[fault]]
patch = "tests/faults/turnaround_extra_cycle.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/staging_copy_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/picture_realign_removed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/columns_not_exchanged.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/next_fetch_early.patch"
fails = "bench"

# -----------------------------------------------------------------------------
# Hand-off views, committed in views/ by make handoff
# -----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/irec.lef"
built     = "build/flow/views/irec.lef"

[[rebuilt]]
committed = "views/irec_ss.lib"
built     = "build/flow/views/irec_ss.lib"

[[rebuilt]]
committed = "views/irec_ff.lib"
built     = "build/flow/views/irec_ff.lib"
