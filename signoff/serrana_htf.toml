# The IR check's feed points are written by checks/power/sources.tcl
include = ["signoff/serrana_htf.limits.toml", "signoff/serrana_htf_sources.toml"]
design = "designs/serrana_htf.json"
patience = 4

[files]
synth = "build/serrana_htf/synth.v"
odb = "build/serrana_htf/eco.odb"
gds = "build/serrana_htf/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/serrana_htf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/serrana_htf_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "htf_tile"
lef = "build/htf_tile/htf_tile_top.lef"
gds = "build/htf_tile/eco.gds"
lib = { slow = "build/htf_tile/htf_tile_slow.lib", typical = "build/htf_tile/htf_tile_typical.lib", fast = "build/htf_tile/htf_tile_fast.lib" }

# Drive and load at every port, as the chip's top level gives them
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Scan ports in functional mode, on their chains' clocks
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Scan shift at 25 MHz: 60% of the period outside the block
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 24.0]
output_ns = [0.0, 24.0]

# Scan chains are stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after global placement"

# Clock-domain crossings of the link receivers
[[crossing]]
scheme = "synchroniser"
from = ["g_link[*].u_link_rx.g_read_sync[*].u_sync.data_in_reg", "g_link[*].u_link_rx.g_write_sync[*].u_sync.data_in_reg"]
reason = "FIFO read and write pointers, Gray coded, one two-flop synchronizer a bit"

[[crossing]]
scheme = "synchroniser"
from = ["g_link[*].u_link_rx.link_running_reg"]
reason = "the core side's running flag, which acknowledges a link reset back to the link side through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_link_n"]
to = ["g_link[*].u_link_rx.u_link_reset_sync.stage1_reg"]
reason = "a link reset reaches the core side of each receiver as a level through its own two-flop synchronizer"

# The link domain's reset, with the reset-domain crossing that it leaves in
# each receiver, which sign-off does not search for and tests/link_reset tests
[[crossing]]
scheme = "reset"
from = ["rst_link_n"]
to = ["u_link_reset.stage1_reg", "u_link_reset.stage2_reg"]
reason = "reset synchronizer of the link domain; its output clears each receiver's link_ready at once, and the transfer that link_ready gates crosses into the write pointer, which only the core reset clears; one kit AND and XOR cell a bit let only the Gray bit that a transfer toggles see it, so either outcome of that single flop is a legal count, and no FIFO word or clock gate sees the transfer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1_reg", "u_core_reset.stage2_reg", "u_link_core_reset.stage1_reg", "u_link_core_reset.stage2_reg", "u_link_reset.stage1_reg", "u_link_reset.stage2_reg"]
reason = "reset synchronizers of the core domain, and the core reset that also resets the link domain"

[[crossing]]
scheme = "qualified"
from = ["g_link[*].u_link_rx.g_word[*].held[*]_reg"]
to = ["g_link[*].u_link_rx.word[*]_reg"]
reason = "FIFO words, read only once the synchronized write pointer has passed them"

# The closing test at seed 20 puts a peak on column 75 of row 1, the odd
# column of a pair in u_tile_3, and so catches the stuck odd-column flag
# that the design's own runs miss
[[extra_bench]]
top = "htf_tb"
files = ["model/htf_model_pkg.sv", "tb/htf_bench_pkg.sv", "tb/htf_tb.sv"]
plusargs = ["+test=closing +seed=20"]
