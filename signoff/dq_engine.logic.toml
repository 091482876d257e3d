# reset ports
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ent_rst_n"]
modes = ["func"]
reason = "each reset port is asynchronous and goes only to the first stage of the three-stage synchronizer of its own domain in dq_reset"

# fifo reset handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reset.fifo_request_reg"]
stages = 3
reason = "the core sequencer's registered clear request to the entropy side"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.fifo_clear_reg"]
stages = 3
reason = "the core sequencer's flag that the handshake follows a core reset and empties the FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.ent_request_reg", "u_reset.ent_ack_reg"]
stages = 3
reason = "the entropy side's reset request and clear acknowledge to the core sequencer"

# level fifo pointers
# synthesis merges the write side's top Gray bit with the top bit of its binary
# count, so that register is named too, and each synchronizer is cleared by the handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_level_fifo.write_gray[*]_reg", "u_level_fifo.write_bin[3]_reg"]
stages = 3
gated_by = ["u_reset.u_request_sync.q_reg", "u_reset.u_clear_sync.q_reg"]
reason = "Gray write pointer into the entropy domain, held clear while the entropy side clears after a core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_level_fifo.done_gray[*]_reg"]
stages = 3
gated_by = ["u_reset.state[*]_reg", "u_reset.fifo_clear_reg"]
reason = "Gray pointer of accepted entries into the core domain, cleared in the CLEAR state of the core sequencer after a core reset"

# level fifo entries
[[crossing]]
scheme = "qualified"
from = ["u_level_fifo.g_entry[*].data[*]_reg"]
to = ["u_level_fifo.lvl_data[*]_reg"]
reason = "an entry is read into the level stream register only after the write pointer that covers it has passed its synchronizer"

# scan inputs into the lanes
# func mode holds scan_en low, so every scan flop captures D and the lane scan
# inputs carry nothing; their setup is timed in shift mode alone, which makes
# them asynchronous here
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "scan_en is held low by case analysis in func mode, so no scan input is captured; tests/scan/check_scan_ports.py shows that each scan_in reaches only SI pins and lane scan inputs, and the functional scan bench asserts that random scan inputs change no output"

# reserved decision bits
[[allow]]
what = "constant_output"
names = ["dec_data[27]", "dec_data[28]", "dec_data[29]", "dec_data[30]", "dec_data[31]"]
reason = "decision bits 31 to 27 are reserved and always read 0"
