# Chip settings of release 1.6's level, shared by its sign-off run and the power runs of other windows
design = "eco3/design.json"

[files]
synth = "build/baguio_eco3/synth.v"
odb = "build/baguio_eco3/final.odb"
gds = "build/baguio_eco3/final.gds"

# Kit corners, with the I/O pads' Liberty at the core supply of each
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the four chains are inserted by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan stitching puts a lockup latch where a chain passes from one clock root to another between rising-edge flops"

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan shift the reset synchronizers are bypassed, so the tester drives every reset pin straight from the pad"

[[crossing]]
scheme = "synchroniser"
from = ["trig"]
to = ["u_core.u_adc_capture.u_trig_sync.sync_stage0"]
reason = "asynchronous trigger pin, two-stage synchronizer in the ADC domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_fifo.wr_gray", "u_core.u_adc_fifo.rd_gray", "u_core.u_adc_fifo.overflow_sticky"]
reason = "FIFO Gray pointers and the sticky overflow flag, each bit through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring.config_toggle", "u_core.u_ring_cdc.request", "u_core.u_ring_cdc.acknowledge"]
reason = "configuration toggle and the status request and acknowledge toggles, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a reset synchronizer in each domain that the pin reaches"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc_fifo.gen_word[*].data"]
reason = "FIFO words, one register per word behind its own clock gate, read only at addresses that the synchronized write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.holding_config", "u_core.u_ring.holding_restart", "u_core.u_ring.holding_bist_start", "spare_2_1_ff_0"]
reason = "holding register, stable from the accepted write that flips the configuration toggle and copied once the core sees the toggle; spare_2_1_ff_0 holds its adc_format bit"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_cdc.status_held"]
reason = "held status word, stable from the request toggle until the acknowledge returns"

# Output pads into the 10 pF board load
[[timing.macro_pin]]
name = ["u_pad_dsp_clk/pad", "u_pad_dsp_valid/pad", "u_pad_dsp_data_*/pad", "u_pad_ring_sdo/pad", "u_pad_scan_out_*/pad"]
reason = "the board load of 10 pF is above the pad's Liberty max_capacitance (2.6 pF at the slow corner) but inside its characterized tables, which reach 30 pF"
