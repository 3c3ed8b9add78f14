include = ["signoff/l1d_eco.targets.toml", "signoff/l1d.limits.toml"]
name = "l1d_eco"
design = "design.json"

# The RTL is unchanged, so the synthesized netlist is the base revision's.
[files]
synth = "build/l1d/synth/l1d.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

[vars]
base = "build/l1d"
eco = "build/l1d_eco"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/l1d_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1d_shift.sdc"]

# Changes from the base revision's routed layout
[frozen]
start = "$base/6_final.def"
keep = ["clock_tree", "logic", "ports", "pin_order", "outline"]
reason = "the ECO moves the ACE pins along the south edge in their order and closes the final budgets by sizing and buffering alone, with the clock tree as built"

# SRAM macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops are swapped for scan flip-flops and stitched into eight chains during placement"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch that hands chain 7 from the last clk flip-flop to the ring_clk flip-flops"

# Register ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_sync.sync_req", "u_ring.sync_ack"]
reason = "four-phase request and acknowledge, each through a two-flop l1d_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_sync.counter_payload", "u_ring.field_payload"]
reason = "payloads are held stable while the request or acknowledge is up, and loaded only after the synchronized handshake"

[[crossing]]
scheme = "other"
from = ["u_ring.*"]
to = ["scan_out"]
modes = ["func"]
reason = "the last ring_clk flip-flop of chain 7 drives scan_out[7], which the tester reads only in scan shift"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-flop l1d_reset_sync of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so that the tester drives every reset pin directly"

# Constant AXI4 and ACE outputs
[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot"]
reason = "every read is a four-beat WRAP burst of dwords, cacheable, unprivileged and secure"

[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_awcache", "axi_awprot", "axi_wstrb"]
reason = "every write-back is a four-beat INCR burst of whole dwords, cacheable, unprivileged and secure"

# Inputs that the block ignores
[[allow]]
what = "unread_input"
names = ["ld0_req_vaddr[0]", "ld0_req_vaddr[1]", "ld0_req_vaddr[2]", "ld1_req_vaddr[0]", "ld1_req_vaddr[1]", "ld1_req_vaddr[2]", "st_req_vaddr[0]", "st_req_vaddr[1]", "st_req_vaddr[2]"]
reason = "a load returns the whole aligned dword and a store's bytes are chosen by st_req_be, so the byte offset is ignored"

[[allow]]
what = "unread_input"
names = ["ace_acaddr[0]", "ace_acaddr[1]", "ace_acaddr[2]", "ace_acprot"]
reason = "a snoop acts on the whole line and its data start at the dword that acaddr[4:3] names; the protection type does not change a snoop's outcome"

[[allow]]
what = "unread_input"
names = ["axi_rlast", "axi_rresp[0]", "axi_bresp[0]", "axi_bid[1]", "axi_bid[2]"]
reason = "every read is four beats, which the fill entry counts; an error is resp[1]; a write ID is 4 plus the write-back entry, so bid[0] alone names the entry"
