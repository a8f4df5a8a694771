# Gimhae-DMAP on IHP SG13G2, the 100 MHz grade (release 2.0), flat top level
include = "signoff/dmap_100mhz.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dmap_100mhz/1_synth.v"
odb = "build/dmap_100mhz/6_final.odb"
gds = "build/dmap_100mhz/6_final.gds"

# functional and scan-shift timing modes
[[mode]]
name = "func"
sdc = ["constraints/dmap.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dmap.sdc"]
vars = { MODE = "shift" }

# The kit's clock-gate model is a UDP latch that Verilator can't build, so the bench and
# gate simulation use a behavioural model of the same cell.
[sim]
models = ["tests/models/sg13g2_slgcp_1.v"]

# memories
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# Scan shift keeps release 1.x's own port budgets, as fractions of the shift clock.
[[timing.port]]
name = ["cell_*"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["cdec_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["edec_*"]
modes = ["shift"]
input_pct = [0, 65]
output_pct = [0, 65]

# scan ports, the project's budget, both modes
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 40]
output_pct = [0, 40]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cell_fifo.read_gray", "u_cell_fifo.write_gray"]
reason = "Gray-coded FIFO pointers through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_cell_fifo.entry"]
reason = "FIFO words, read only once the synchronized write pointer covers them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cell_rst_n"]
modes = ["func"]
reason = "reset ports: asserted asynchronously, released through the reset synchronizers, and seen by the FIFO group through two-flop synchronizers"

# test_mode = 1 bypasses the reset synchronizers, so in shift each port reaches every register of its domain
[[crossing]]
scheme = "other"
from = ["core_rst_n", "cell_rst_n"]
modes = ["shift"]
reason = "scan shift: the reset ports bypass the synchronizers and are held by the tester"

[[crossing]]
scheme = "other"
from = ["u_cell_fifo.entry"]
modes = ["shift"]
reason = "scan shift: FIFO words are not read while shifting"

# scan is inserted after synthesis; scan_in/scan_out exist in the RTL (inputs unread, outputs tied low)
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis"

# Pins, their order and the outline stay those of release 1.0 (route-4's final database,
# written by make frozen-start), so that release 2.0 is a drop-in at the chip's top level.
[frozen]
start = "signoff/release_1_0.def"
keep = ["pins", "pin_order", "outline"]

# The kit's extra rules had not finished after two hours on a trial layout of this die, so
# every run leaves them out, as a release does.
[decks]
extra_rules = false

# faults
# The erasure rule left out of one enhanced field must fail the erasure run.
[[fault]]
patch = "tests/faults/erasure_one_field.patch"
fails = "bench:run/test=erasure,seed=11"
