# ==============================================================================
# endpoints.txt
# Endpoints whose next state the RTL patch changes
# ==============================================================================

# One line each: how the endpoint is compared and a pattern over INSTANCE/PIN
# of the synthesized netlist (* is the wildcard). New registers are always
# taken. An endpoint whose function changes and that no line lists stops the
# stage.

# Register file: word 3 decode, the write held behind a START, and the
# read-back of INVERT. Each changes for one address only, which random
# patterns rarely reach, so these are compared by structure.
structure  u_regfile.dp_select_q*/D
structure  u_regfile.state_q*/D
structure  u_regfile.ahb_hreadyout*/D
structure  u_regfile.ahb_hrdata[0]*/D
structure  u_regfile.g_geometry_icg*/ENA

# Packed beat, inverted ahead of the FIFO write and the port register
function   u_outfifo.pix_data*/D
function   u_outfifo.u_lo.u_macro/wdata_in*
function   u_outfifo.u_hi.u_macro/wdata_in*
