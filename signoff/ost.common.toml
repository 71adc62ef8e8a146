[[mode]]
name = "func"
sdc = ["$constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["$constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["$constraints/bist.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "other"
modes = ["capture", "shift"]
from = ["core_rst_n", "ring_rst_n", "trst_n"]
reason = "scan mode bypasses the reset synchronizers and the tester drives the resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_q*"]
to = ["u_mbist.u_start_sync.meta_q*"]
reason = "BIST start, tck to core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done*", "u_mbist.fail*", "u_mbist.hold*"]
to = ["u_tap.u_status_sync.meta_q*"]
reason = "BIST done, fail and running flags, core_clk to tck"

[[crossing]]
scheme = "qualified"
from = ["u_tap.mask_q*"]
reason = "BIST mask, held by the TAP while start is high and loaded behind the synchronized start"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_q*"]
to = ["u_register_file.u_request_sync.meta_q*"]
reason = "register request, ring_clk to core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.acknowledge_q*"]
to = ["u_ring_node.u_acknowledge_sync.meta_q*"]
reason = "register acknowledge, core_clk to ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.frame_q*"]
reason = "request frame, held by the ring node while the request is high"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data_q*"]
reason = "read data, held by the register file while the acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous reset ports into their reset synchronizers"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 asynchronous reset of the TAP state, instruction and BIST start registers"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain changes clock"

[[allow]]
what = "unread_input"
names = ["cli_data[96]", "cli_data[97]", "cli_data[98]", "cli_data[99]", "cli_data[100]", "cli_data[101]", "cli_data[102]", "cli_data[103]", "exc_data[80]", "exc_data[81]", "exc_data[82]", "exc_data[83]", "exc_data[84]", "exc_data[85]", "exc_data[86]", "exc_data[87]", "exc_data[88]", "exc_data[89]", "exc_data[90]", "exc_data[91]", "exc_data[92]", "exc_data[93]", "exc_data[94]", "exc_data[95]", "exc_data[96]", "exc_data[97]", "exc_data[98]", "exc_data[99]", "exc_data[100]", "exc_data[101]", "exc_data[102]", "exc_data[103]", "exc_data[104]"]
reason = "reserved fields of the client and exchange event formats, ignored by specification"
