# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORT BUDGETS OF THE TEST PORTS
# The stream and status budgets of the functional mode are in the limits file
[[timing.port]]
name = ["clk", "tck", "rst_n", "trst_n", "test_mode", "scan_en"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# While the chains shift, the stream and status ports still switch on tck
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["status_*"]
modes = ["shift"]
output_ns = [0.0, 2.5]
load_ff = 20

# POWER
# Power and the static drop are taken over the peak window that the workload run marks: the accumulation pass
# with every lane busy while the other record set loads
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, taken only by the three-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
modes = ["func"]
reason = "asynchronous test reset pin, taken by a synchronizer in the tck domain and another into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_ctrl[0]"]
modes = ["func"]
reason = "BIST run request from the TAP into clk"

[[crossing]]
scheme = "qualified"
from = ["u_tap.bist_ctrl"]
modes = ["func"]
reason = "BIST inject fields, which the host keeps unchanged while the run request is high (interface note), taken at the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_link.acknowledge"]
modes = ["func"]
reason = "BIST acknowledge from clk back into tck"

[[crossing]]
scheme = "qualified"
from = ["u_bist_link.answer"]
modes = ["func"]
reason = "BIST status held in clk until the synchronized acknowledge is seen in tck"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_link.u_acknowledge_sync.q_n"]
modes = ["func"]
reason = "the acknowledge seen in tck, returned into clk to close the handshake"
