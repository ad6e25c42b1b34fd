# ============================================================================
# mantella_fmu_base2.toml
# Sign-off configuration of release 1.2, spares and decap
# ============================================================================

include = ["signoff/mantella_fmu.limits.toml", "signoff/mantella_fmu.bumps.toml"]
design  = "build/eco1/src/design.json"
patience = 3

# Release 1.2 has the 1.1 RTL, whose synthesis is the reference of the
# equivalence check.
[files]
synth = "build/eco1/flow/synth/mantella_fmu.v"
def   = "build/base2/flow/final/mantella_fmu.def"
gds   = "build/base2/flow/final/mantella_fmu.gds"

# ---------------------------------------------------------------- frozen release
[frozen]
start  = "build/eco1/flow/final/mantella_fmu.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "logic"]
# The spare cells and their tie cells are new cells with no function, and
# are left out of the logic comparison by their prefix. The flip-flops that
# follow a spare in its chain take their scan input from it, which the
# comparison counts as a change. They are those that the stage writes into
# build/base2/flow/eco/successors.txt, and the equivalence check proves
# their function with scan_en held at 0.
except = [
    "spare_*",
    "u_array.dist_kp[8]", "u_array.dist_value[11]", "u_array.dist_value[8]",
    "u_array.g_lane[22].u_lane.magnitude[1]", "u_bridge.hrdata[21]", "u_bridge.hrdata[2]",
    "u_chain.head_beat[113]", "u_chain.west_beat[40]", "u_chain.west_beat[44]", "u_chain.west_beat[93]",
    "u_ctrl.cfg_gate_thr[3]", "u_ctrl.count[1][6]", "u_fetch.pending_item[1]", "u_fetch.row[116]",
    "u_fetch.row[141]", "u_fetch.row[223]", "u_fetch.row[54]", "u_fetch.row[75]", "u_fetch.row[76]",
    "u_fetch.row[84]", "u_fetch.row[97]", "u_final_pass.check_distance[14]",
    "u_final_pass.check_distance[20]", "u_final_pass.head[19]", "u_final_pass.head[5]",
    "u_final_pass.lookup_landmark[4]", "u_final_pass.queue[1][11]", "u_final_pass.queue[1][5]",
    "u_final_pass.queue[3][17]", "u_final_pass.queue[3][3]", "u_final_pass.queue_write[1]",
    "u_final_pass.running", "u_gate.column_high_sum[6]", "u_gate.column_low_sum[4]",
    "u_gate.cursor_at_first", "u_gate.edge_slot[1]", "u_gate.high_x[4]", "u_gate.landmark_c[2][3]",
    "u_gate.landmark_v[1][0]", "u_gate.landmark_v[1][9]", "u_gate.low_x[8]", "u_gate.position_tag[5]",
    "u_gate.position_v[16]", "u_gate.range_queue[3][18]", "u_gate.row_high_sum[11]",
    "u_gate.survivor_queue[3][9]", "u_gate.survivor_queue[6][6]", "u_gate.survivor_queue[8][8]",
    "u_gate.u_high_test.a_low[10]", "u_gate.u_high_test.b_high[15]", "u_gate.u_high_test.saturated4",
    "u_gate.u_low_test.b_term[0]", "u_gate.u_low_test.dx[3]", "u_gate.walker_row[0]",
    "u_loader.back_beat[240]", "u_loader.front_beat[127]", "u_tracker.merge_kp[8]",
    "u_tracker.merge_other[23]", "u_tracker.merge_pad", "u_tracker.result_kp[3]", "u_tracker.write_word[18]",
    "u_tracker.write_word[44]",
]
reason = "release 1.2 changes only the base layers of the routed release 1.1, whose abstract, pin order, cell places and function the chip has taken"

# ---------------------------------------------------------------- released views
# The LEF and the Liberty models of release 1.2, as committed, against those
# that make base2-views has just built.
[[rebuilt]]
committed = "views/1.2/*.lef"
built     = "build/base2/views/*.lef"

[[rebuilt]]
committed = "views/1.2/*.lib"
built     = "build/base2/views/*.lib"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "constant_output"
names  = [
    "res_data[22]", "res_data[23]", "res_data[24]", "res_data[25]", "res_data[26]", "res_data[27]",
    "res_data[28]", "res_data[29]", "res_data[30]", "res_data[31]", "res_data[41]", "res_data[42]",
    "res_data[43]", "res_data[44]", "res_data[45]", "res_data[46]", "res_data[47]", "res_data[56]",
    "res_data[57]", "res_data[58]", "res_data[59]", "res_data[60]", "res_data[61]",
]
reason = "reserved fields of the result record, which read as zero in pair records and terminators alike"

[[allow]]
what   = "unread_input"
names  = [
    "htrans[0]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]",
    "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]",
]
reason = "no register is wider than 22 bits, and a sequential transfer is taken like a non-sequential one"

# ---------------------------------------------------------------- crossings
# The master leaves its own reset after hresetn rises and is idle until then,
# so the capture flag's input is low on both sides of the release.
[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_bridge.address_valid"]
reason = "the address-phase capture flag is cleared by the raw fabric reset, so that an access in the release window is held and performed; its other input is idle while hresetn changes"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "both resets are outside pins, asserted asynchronously and released through their own synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.reg_req", "u_ctrl.reg_ack", "u_ctrl.irq_source"]
reason = "request and acknowledge of the four-phase register handshake, and the registered interrupt level"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.reg_addr", "u_bridge.reg_write", "u_bridge.reg_wdata", "u_ctrl.reg_rdata"]
reason = "held stable from before the request rises until after the acknowledge falls, and sampled only behind the synchronized request or acknowledge"

# ---------------------------------------------------------------- change bounds
# Twice the change's estimate, derived in the run record of release 1.2.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 1150

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 732
