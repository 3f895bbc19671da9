# ==============================================================================
# endpoints.txt
# Endpoints whose next state the RTL patch changes
# ==============================================================================

# One line each: how the endpoint is compared and a pattern over INSTANCE/PIN
# of the synthesized netlist (* is the wildcard). New registers are always
# taken. An endpoint whose function changes and that no line lists stops the
# stage.

# Register file: word 3 decode, the write held behind a START, the read-back
# of INVERT, and read data bits 14 to 0, which forward a geometry write in
# the cycle after it and so see the geometry enables' new index bit. Each
# changes for one address or state only, which random patterns rarely
# reach, so these are compared by structure.
structure  u_regfile.dp_select_q*/D
structure  u_regfile.state_q*/D
structure  u_regfile.ahb_hreadyout*/D
structure  u_regfile.ahb_hrdata[0]*/D
structure  u_regfile.ahb_hrdata[1]*/D
structure  u_regfile.ahb_hrdata[2]*/D
structure  u_regfile.ahb_hrdata[3]*/D
structure  u_regfile.ahb_hrdata[4]*/D
structure  u_regfile.ahb_hrdata[5]*/D
structure  u_regfile.ahb_hrdata[6]*/D
structure  u_regfile.ahb_hrdata[7]*/D
structure  u_regfile.ahb_hrdata[8]*/D
structure  u_regfile.ahb_hrdata[9]*/D
structure  u_regfile.ahb_hrdata[10]*/D
structure  u_regfile.ahb_hrdata[11]*/D
structure  u_regfile.ahb_hrdata[12]*/D
structure  u_regfile.ahb_hrdata[13]*/D
structure  u_regfile.ahb_hrdata[14]*/D
structure  u_regfile.g_geometry_icg*/ENA

# Packed beat, inverted ahead of the FIFO write and the port register
function   u_outfifo.pix_data*/D
function   u_outfifo.u_lo.u_macro/wdata_in*
function   u_outfifo.u_hi.u_macro/wdata_in*
