# ------------------------------------------------------------------
# dir_bank.toml   sign-off configuration of the bank partition
# ------------------------------------------------------------------

include = "signoff/dir_bank.limits.toml"
design  = "designs/dir_bank.json"

# ---- built files ---------------------------------------------------

[files]
synth = "build/flow/results/asap7/dir_bank/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/dir_bank/base/6_final.odb"
gds   = "build/flow/results/asap7/dir_bank/base/6_final.gds"

# ---- modes ---------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/dir_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/dir_bank.shift.sdc"]

# ---- bank port budgets ---------------------------------------------

# The top side of every bank port takes 70% of the period.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.778]
output_ns = [0.0, 0.778]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0
against   = "mean"

# Scan shift: the chains cross into the top at the same 70% share.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0
against   = "mean"

# ---- macros --------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# The bank is tested where it stands, so the top's register files
# need their model in its bench too.
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# ---- scan ----------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"
