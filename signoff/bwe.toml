# ==============================================================================
# bwe.toml
# Sign-off configuration of the bitmap warp engine
# ==============================================================================

include  = ["signoff/bwe.limits.toml", "signoff/bwe.crossings.toml"]
design   = "design.json"
patience = 4

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

[files]
synth = "build/bwe/1_synth.v"
odb   = "build/bwe/6_final.odb"
gds   = "build/bwe/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bwe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bwe_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "the slave takes word transfers only, so address bits 1 and 0 are not decoded, and HTRANS[0] only tells SEQ from NONSEQ, which it treats alike"

# ------------------------------------------------------------------------------
# Registers merged by synthesis
# ------------------------------------------------------------------------------

# The list is the rtl check's "only in the RTL" points of run 003.
[[retimed]]
registers = [
  "u_coordgen.sum_slope_u[38]", "u_coordgen.sum_slope_u[37]", "u_coordgen.sum_slope_u[36]",
  "u_coordgen.sum_slope_u[35]", "u_coordgen.sum_slope_u[34]", "u_coordgen.sum_slope_u[33]",
  "u_coordgen.sum_slope_u[32]", "u_coordgen.sum_slope_u[31]", "u_coordgen.sum_slope_u[30]",
  "u_coordgen.sum_slope_v[38]", "u_coordgen.sum_slope_v[37]", "u_coordgen.sum_slope_v[36]",
  "u_coordgen.sum_slope_v[35]", "u_coordgen.sum_slope_v[34]", "u_coordgen.sum_slope_v[33]",
  "u_coordgen.sum_slope_v[32]", "u_coordgen.sum_slope_v[31]", "u_coordgen.sum_slope_v[30]",
  "u_coordgen.sum_slope_v[29]", "u_coordgen.sum_slope_v[28]", "u_coordgen.sum_slope_v[27]",
  "u_coordgen.e1_triple_u[1]", "u_coordgen.e1_triple_v[1]", "u_coordgen.e1_quintuple_u[2]",
  "u_coordgen.e1_quintuple_v[2]", "u_coordgen.e1_septuple_u[2]", "u_coordgen.e1_septuple_u[1]",
  "u_coordgen.e1_septuple_v[2]", "u_coordgen.e1_septuple_v[1]", "u_coordgen.e2_multiple_u[0]",
  "u_coordgen.e2_multiple_u[31]", "u_coordgen.e2_multiple_u[61]", "u_coordgen.e2_multiple_u[60]",
  "u_coordgen.e2_multiple_u[92]", "u_coordgen.e2_multiple_u[122]", "u_coordgen.e2_multiple_u[120]",
  "u_coordgen.e2_multiple_u[152]", "u_coordgen.e2_multiple_u[151]", "u_coordgen.e2_multiple_u[182]",
  "u_coordgen.e2_multiple_u[181]", "u_coordgen.e2_multiple_u[180]", "u_coordgen.e2_multiple_v[0]",
  "u_coordgen.e2_multiple_v[28]", "u_coordgen.e2_multiple_v[55]", "u_coordgen.e2_multiple_v[54]",
  "u_coordgen.e2_multiple_v[83]", "u_coordgen.e2_multiple_v[110]", "u_coordgen.e2_multiple_v[108]",
  "u_coordgen.e2_multiple_v[137]", "u_coordgen.e2_multiple_v[136]", "u_coordgen.e2_multiple_v[164]",
  "u_coordgen.e2_multiple_v[163]", "u_coordgen.e2_multiple_v[162]", "u_rowbuf.g_bank[1].u_odd.rd_addr[1]",
  "u_rowbuf.g_bank[1].u_odd.rd_addr[0]", "u_rowbuf.g_bank[2].u_odd.rd_addr[1]", "u_rowbuf.g_bank[2].u_odd.rd_addr[0]",
  "u_rowbuf.g_bank[3].u_odd.rd_addr[1]", "u_rowbuf.g_bank[3].u_odd.rd_addr[0]", "u_rowbuf.g_bank[4].u_odd.rd_addr[1]",
  "u_rowbuf.g_bank[4].u_odd.rd_addr[0]", "u_rowbuf.g_bank[5].u_odd.rd_addr[1]", "u_rowbuf.g_bank[5].u_odd.rd_addr[0]",
  "u_rowbuf.g_bank[6].u_odd.rd_addr[1]", "u_rowbuf.g_bank[6].u_odd.rd_addr[0]", "u_rowbuf.g_bank[7].u_odd.rd_addr[1]",
  "u_rowbuf.g_bank[7].u_odd.rd_addr[0]", "u_coordgen.sum_slope_u[39]", "u_coordgen.sum_slope_v[39]",
]
reason = "merged by synthesis with a register of the same next state and clock: sign-extension bits of sum_slope, low bits of the e1 and e2 multiples that equal those of the base, and read address bits 1 and 0 of the odd row buffer macros of banks 1 to 7, which equal those of bank 0 (all banks share the half-word address)"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
