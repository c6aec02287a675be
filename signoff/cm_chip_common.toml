# ----------------------------------------------------------------------------
# cm_chip_common.toml : sign-off set-up shared by the chip's releases
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Cell views: the kit's cells, its pad cells and the flow's bond pad
# ----------------------------------------------------------------------------

[platform]
lef     = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds     = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
           "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cm_chip_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cm_chip_shift.sdc"]

# ----------------------------------------------------------------------------
# Corners: pad Liberty beside the kit's cells
# ----------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------

# The kit's fast SRAM view is at -55 C, and the fast corner takes it, so hold
# figures at the SRAM pins are estimates.

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"


# ----------------------------------------------------------------------------
# Output pads against the board load
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name = ["u_pad_cand_d_*/pad", "u_pad_clk_out/pad", "u_pad_ro_d/pad", "u_pad_ro_busy/pad",
        "u_pad_spi_miso/pad", "u_pad_seu_flag/pad"]
reason = """The 16 mA output pad states a largest load of 2.1 pF (slow) to 6.5 pF \
(fast), below the 10 pF that every output drives on the board. Its delay and \
slew tables reach 15 pF, so the board load is timed within them."""

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = """Scan is inserted in layout, after synthesis: every flop becomes \
a scan flop after the floorplan, and eight chains run from dbus_d[7:0] to \
cand_d[7:0] through a mux ahead of each cand_d pad, selected by test_mode. \
With scan_en at 0 the scan flops load their functional data, and with \
test_mode at 0 the muxes pass the candidate registers, as in operation. The \
scan inputs and outputs are existing functional pins."""

# ----------------------------------------------------------------------------
# Clock-domain crossings and asynchronous inputs
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_dcap.wr_gray_q", "u_core.u_tcap.wr_gray_q",
          "u_core.u_dcap.framed_q", "u_core.u_tcap.framed_q",
          "u_core.u_dcap.*frame_toggle_q"]
reason = """Capture write side to clk_core: the 2-bit Gray write pointer moves \
one bit per crossing, and the frame or lock flag and the frame-error toggle \
change at most once per crossing. Each bit has its own two-flop cm_sync."""

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_dcap.drop_toggle_q", "u_core.u_tcap.drop_toggle_q"]
reason = """Lock drop from clk_core to the bus clock: a toggle that flips once \
per slip, through a two-flop cm_sync into the bus clock domain."""

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_dcap.entry_hits", "u_core.u_dcap.entry_flag", "u_core.u_dcap.entry_mark",
          "u_core.u_tcap.entry_hits", "u_core.u_tcap.entry_flag", "u_core.u_tcap.entry_mark"]
reason = """Elastic buffer entries: an entry is written before the Gray write \
pointer steps, and is held for the next three crossings. The core reads it, \
and its mark, only at an index and phase derived from the synchronized \
pointer, one core cycle after that pointer shows it."""

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi.rd_toggle", "u_core.u_spi.wr_toggle", "u_core.u_regs.rd_ack_toggle"]
reason = """SPI handshake: the read and write request toggles and the read \
acknowledge toggle flip at most once per frame, each through a two-flop \
cm_sync into the other clock."""

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.addr", "u_core.u_spi.wdata", "u_core.u_regs.rdata"]
reason = """SPI held words: the address and write data are loaded with their \
request toggle and the read data with its acknowledge toggle, and stay \
unchanged until the next frame. The far side takes them only on the \
synchronized toggle."""

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_core.u_spi.*"]
reason = """The SPI slave has no release synchronizer, because spi_sclk runs \
only inside frames and a synchronizer would swallow the first edges of the \
first frame. rst_n clears it asynchronously, and spi_sclk is stopped while \
rst_n rises, so the release meets no clock edge."""

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["u_core.u_clkrst.dcap_reset_q", "u_core.u_clkrst.tcap_reset_q"]
reason = """Capture domain resets from CONTROL: each registered bit on clk_core \
enters the two-flop cm_sync of its bus clock as data, and only rst_n clears \
that synchronizer. The bit changes only on an SPI write, so the capture \
enters and leaves reset two or three bus clock edges after it."""

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
reason = """Chip reset: rst_n clears the two-flop cm_sync of each domain at \
once, and the domain leaves reset on that synchronizer's release."""
