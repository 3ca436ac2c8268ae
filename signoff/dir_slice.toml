# ------------------------------------------------------------------
# dir_slice.toml   sign-off configuration of the slice top
# ------------------------------------------------------------------

include = "signoff/dir_slice.limits.toml"
design  = "designs/dir_slice.json"

# ---- built files ---------------------------------------------------

[files]
synth = "build/flow/results/asap7/dir_slice/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/dir_slice/base/6_final.odb"
gds   = "build/flow/results/asap7/dir_slice/base/6_final.gds"

# ---- modes ---------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/dir_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/dir_slice.shift.sdc"]

# ---- macros --------------------------------------------------------

[[macro]]
name = "dir_bank"
lef  = "build/flow/results/asap7/dir_bank/base/dir_bank.lef"
gds  = "build/flow/results/asap7/dir_bank/base/6_final.gds"
lib  = { slow = "build/flow/results/asap7/dir_bank/base/dir_bank_slow.lib", typical = "build/flow/results/asap7/dir_bank/base/dir_bank_typical.lib", fast = "build/flow/results/asap7/dir_bank/base/dir_bank_fast.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# ---- reset ---------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin into the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in test mode the reset pin bypasses the synchronizer and is held by the tester"

# ---- scan ----------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"
