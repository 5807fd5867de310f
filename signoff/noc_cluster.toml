include = ["signoff/noc_cluster.limits.toml", "signoff/noc_cluster.sources.toml"]
design = "design.json"

[files]
synth = "build/noc_cluster/synth/1_synth.v"
odb = "build/noc_cluster/final/6_final.odb"
gds = "build/noc_cluster/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/noc_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/noc_cluster.shift.sdc"]

[[timing.port]]
name = "frame_start"
modes = ["func"]
input_ns = [0.0, 0.30]
driver = "BUFx2_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "noc_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched after placement: the RTL ties the top's scan_out low and joins each copy's scan outputs straight to the next copy's scan inputs, which the layout reaches through a lockup latch. The copies' scan inputs are held low for the comparison, since a copy reads them only with scan_en high, as its own equivalence check with scan_en low shows"

[[crossing]]
scheme = "other"
from = ["fabric_rst_n"]
to = ["u_ahb_slave.*"]
modes = ["func"]
reason = "the AHB-Lite bus reset, which the slave takes as a synchronous reset so that it sees a transfer in the first cycle after the release (Interface, Resets). The fabric releases it synchronously to fclk, and the constraints time it as an fclk input with the AHB budget. An assertion between edges can leave the slave's registers apart for one cycle, which is harmless because the master is in reset too and the slave reaches the core domain only through the crossing. The crossing raises its request one cycle after the held registers load, and only while the fabric reset synchronizer, which the assertion clears at once, still reads released, so it issues no request loaded at a disturbed edge. Tested by the cluster bench's fabric reset cases"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a reset synchronizer in each domain"

[[crossing]]
scheme = "static"
from = ["cluster_row", "cluster_column", "test_mode"]
reason = "straps and test mode are constant while the clocks run"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing_fabric.request", "u_crossing_core.acknowledge", "u_crossing_core.core_ready"]
reason = "the request and acknowledge of the configuration crossing's four-phase handshake and the core side's ready, each into a two-stage synchronizer of the other clock; core_ready's synchronizer is cleared by the core reset"

[[crossing]]
scheme = "qualified"
from = ["u_crossing_fabric.request_address", "u_crossing_fabric.request_write", "u_crossing_fabric.request_wdata"]
reason = "held while the request is high: the core side captures them only on an issue that follows from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_crossing_core.read_data"]
reason = "held while the acknowledge is high: the slave captures the read data only when the synchronized acknowledge completes the access"

[[crossing]]
scheme = "static"
from = ["u_tile_*.cfg_rdata"]
reason = "only the tile's constant read bits (13, 15 and 21 to 31, tied inside the tile and listed as constant outputs at its level) have no clock in its timing model; the others are timed from clk"

[[fault]]
patch = "tests/faults/raw_reset_into_crossing.patch"
build = "make cluster-linked REPLACE_FINAL=1"
fails = "crossings:reset/core_rst_n"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "fabric_rst_n"
modes = ["func"]
input_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cluster_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cross_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "noc_tile"
lef = "build/tile_backend/views/noc_tile.lef"
gds = "build/noc_tile/final/6_final.gds"
lib = { slow = "build/tile_backend/views/noc_tile_slow.lib", typical = "build/tile_backend/views/noc_tile_typical.lib", fast = "build/tile_backend/views/noc_tile_fast.lib" }

# The tile is a hardened block with its own bench and its own mutants run at the noc_tile level
[[mutants.keep]]
module = "noc_tile"
reason = "hardened block, mutated and tested by its own bench at the noc_tile level"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]",
         "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]",
         "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hburst", "ahb_hprot"]
reason = "the slave decodes address bits 15:0 only, after the interconnect's select, and AHB-Lite lets a slave ignore burst and protection"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] tells IDLE from BUSY and NONSEQ from SEQ; the slave answers every NONSEQ and SEQ beat alike and ignores IDLE and BUSY, so it reads HTRANS[1] only"

[[allow]]
what = "latch"
names = ["u_scan_lockup_copy*"]
reason = "DLLx1 lockup latches between the copies' scan chains, added by the scan stitching after placement; open while clk is low, so that the next copy takes the bit half a cycle later"
