design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[inserted]]
hold = { test_mode = 0, scan_en = 0 }
stage = "layout"
reason = "scan flip-flops and chain stitching are added by the flow after synthesis; in functional mode test_mode and scan_en are low"

# The output pads' Liberty limits (about 2 pF and 1.2 ns) lie below the 10 pF board load that the
# specification gives, while their tables reach it. Their outside pins are held to the SDC's load.
[[timing.macro_pin]]
name = ["u_pad_out_clk/pad", "u_pad_out_valid/pad", "u_pad_out_data_*/pad", "u_pad_spi_miso/pad"]
reason = "board load of 10 pF on every output, beyond the pad's Liberty limit but inside its tables"

# clock-domain crossings, as doc/clocking.rst and doc/microarchitecture.rst describe them
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pix_fifo.read_gray[*]_reg", "u_core.u_pix_fifo.write_gray[*]_reg", "u_core.u_pix_fifo.write_acknowledge_reg", "u_core.u_reg_file.write_ack_reg", "u_core.u_spi_slave.write_toggle_reg"]
reason = "Gray-coded FIFO pointers and handshake levels, each bit into its own chain of flip-flops in the destination domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pix_fifo.request_held_reg"]
to = ["u_core.u_pix_fifo.u_request_sync.*"]
reason = "the pixel reset request, a level held until acknowledged, into a two-stage synchronizer on the pixel clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.write_address[*]_reg", "u_core.u_spi_slave.write_data[*]_reg"]
to = ["u_core.u_reg_file.write_word_g3[*]_reg"]
reason = "a completed SPI write is held until the core acknowledges it; the core loads the word only in the cycle its toggle leaves the two-stage synchronizer, two core cycles after the word settled at least, and takes it in the next"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_pix_fifo.storage[*]_reg"]
to = ["u_core.u_pix_fifo.read_word[*]_reg"]
reason = "FIFO words, read only once the synchronized write pointer shows the entry written"

[[crossing]]
scheme = "static"
from = ["u_core.u_reg_file.*", "u_core.u_mbist.*", "u_core.u_limit_port.answer[*]_reg", "u_core.u_line_assigner.active_valid_reg", "u_core.u_pix_fifo.u_acknowledge_sync.q_reg", "u_core.u_pix_fifo.request_held_reg"]
to = ["u_core.u_spi_slave.shift_out[*]_reg", "u_core.u_spi_slave.miso_bit_reg"]
reason = "SPI read data, sampled on edge 8 of a read; configuration changes only by an SPI write, multi-bit status (snapshot, limit words, command fields) is held while the host reads it as the interface's protocol says, and a single status bit caught changing reads as either value"

# In test mode reset_sync passes rst_n straight through, and the tester times it against scan_clk.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "test mode bypasses the reset synchronizers so that the tester controls reset; the tester changes rst_n with its other inputs in capture, and it is timed against scan_clk for recovery and removal after the test-mode delay line"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_reset_core.*", "u_core.u_reset_pixel.*"]
reason = "asynchronous assertion, release through a two-stage reset synchronizer in the core and pixel domains"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.*"]
reason = "the SPI shift logic is cleared by rst_n directly; spi_sclk is idle while rst_n rises, as the interface's reset sequence requires"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_pix_if.fval_low_pad_reg", "u_core.u_pix_if.lval_pad_reg", "u_core.u_pix_if.data_pad[*]_reg"]
reason = "the pixel input registers are cleared by rst_n directly so that their sample at the pixel reset synchronizer's release edge is real; a sample taken too close to the release of rst_n is never used, because the relay stages behind them stay in reset until that edge"
