Sonora-EMR interface
====================

This is what is seen at the ports and in the ring registers of ``sonora``.
The behaviour behind them is in the Sonora-EMR specification.

Ports
-----

=======================  ===  ====  ============================  =============================
Port                     Dir  Bits  Timing                        Edge
=======================  ===  ====  ============================  =============================
``clk_dsp``              in   1     clock, 144 MHz                north, west end
``scan_clk``             in   1     clock, 25 MHz, test only      north, west end
``rst_dsp_n``            in   1     asynchronous, active low      north, west end
``tst_mode``             in   1     static                        west, north end
``scan_en``              in   1     ``scan_clk``, 16 ns           west, north end
``tst_trig_dsp``         in   1     asynchronous                  west, north end
``tst_trig_afe``         in   1     asynchronous                  west, north end
``scan_in[7:0]``         in   8     ``scan_clk``, 16 ns           west, north end
``scan_out[7:0]``        out  8     ``scan_clk``, 16 ns           west, north end
``rpt_data[63:0]``       out  64    ``clk_dsp``, 3.1 ns           north, centre
``rpt_valid``            out  1     ``clk_dsp``, 3.1 ns           north, centre
``rpt_ready``            in   1     ``clk_dsp``, 3.1 ns           north, centre
``clk_afe``              in   1     clock, 48 MHz                 south
``rst_afe_n``            in   1     asynchronous, active low      south
``afe_smp[119:0]``       in   120   ``clk_afe`` pin, 9.4 ns       south
``afe_smp_valid``        in   1     ``clk_afe`` pin, 9.4 ns       south
``afe_drv_p``            out  1     ``clk_afe`` pin, 8.3 ns       south
``afe_drv_n``            out  1     ``clk_afe`` pin, 8.3 ns       south
``afe_drv_amp[7:0]``     out  8     ``clk_afe`` pin, 8.3 ns       south
``afe_sel_grp[15:0]``    out  16    ``clk_afe`` pin, 8.3 ns       south
``afe_sel_ref0[6:0]``    out  7     ``clk_afe`` pin, 8.3 ns       south
``afe_sel_ref1[6:0]``    out  7     ``clk_afe`` pin, 8.3 ns       south
``afe_gain[39:0]``       out  40    ``clk_afe`` pin, 8.3 ns       south
``clk_ring``             in   1     clock, 20 MHz                 west, north part
``rst_ring_n``           in   1     asynchronous, active low      west, north part
``cfg_in_data[7:0]``     in   8     ``clk_ring``, 25 ns           west, north part
``cfg_in_frame``         in   1     ``clk_ring``, 25 ns           west, north part
``cfg_out_data[7:0]``    out  8     ``clk_ring``, 25 ns           east, north part
``cfg_out_frame``        out  1     ``clk_ring``, 25 ns           east, north part
=======================  ===  ====  ============================  =============================

All inputs are sampled and all outputs driven on the rising edge. The MCU,
ring and scan budgets count from the mean register clock arrival and the front
end's from the ``clk_afe`` pin. Every budget has a minimum of 0 ns.

Reports
-------

A report is transferred in a cycle where ``rpt_valid`` and ``rpt_ready`` are
both high. ``rpt_data`` does not change while ``rpt_valid`` is high and
``rpt_ready`` is low. Report fields, and what happens when reports come faster
than the MCU takes them, are in the specification (section Reports).

From release 1.2 the block sends one no-pen report (a valid report with
``pen_x`` and ``pen_y`` both zero) and then drops further ones until a pen
report, an overrun by a pen or invalid report, or a ``clk_dsp`` reset.
Incomplete scans, calibration scans and scans whose baseline is not yet valid
still report at every scan. The MCU takes its pen state from the last valid
report and ignores the pen bits of invalid reports, which are always zero.
Note that any nonzero amplitude on an axis sets that axis's pen bit
(specification, section Centroid), so no-pen reports are dropped only while
every coil's amplitude is zero. The report's timing after a scan's last
listen set is in the specification (section Lane controller).
Releases 1.0 and 1.1 report at every scan end.

Configuration ring
------------------

A frame is five bytes on consecutive ``clk_ring`` cycles with ``cfg_in_frame``
high during all five:

====  ==========================================================
Byte  Content
====  ==========================================================
0     hop count
1     command: ``0x80`` write, ``0x00`` read, anything else ignored
2     register address
3     data bits 15:8
4     data bits 7:0
====  ==========================================================

The node forwards every byte one cycle later on ``cfg_out_data``, with
``cfg_out_frame`` one cycle behind ``cfg_in_frame``. Byte 0 is forwarded less
one (mod 256). A frame whose byte 0 arrives as zero is addressed to this node.
A write takes effect in the cycle after the frame ends, and only if the frame
was exactly five bytes long. A read replaces bytes 3 and 4 in the forwarded
frame with the register's value, as it stood when byte 2 arrived, whatever the
frame's length turns out to be. Frames are separated by at least one cycle
with ``cfg_in_frame`` low. The ring reset is released at the second
``clk_ring`` edge after ``rst_ring_n`` rises. A frame whose byte 0 is sampled
at the third edge or later is taken, and one that began earlier is dropped
whole. An unknown address reads as zero and ignores writes.

Registers
---------

All registers are 16 bits. Bits not listed read as zero and ignore writes.

=======  ==============  ====  =========  ==============================================================
Address  Name            Type  Reset      Fields
=======  ==============  ====  =========  ==============================================================
0x00     ``ID``          RO    0x5E4D      identification
0x01     ``CTRL``        RW    0x0000      0 ``run``, 1 ``calibrate``, 2 ``freq_sel``
0x02     ``FREQ0``       RW    0x02AB      NCO increment of frequency 0 (500 kHz)
0x03     ``FREQ1``       RW    0x0300      NCO increment of frequency 1 (562.5 kHz)
0x04     ``BURST_LEN``   RW    0x0010      7:0 burst sets
0x05     ``LISTEN_LEN``  RW    0x0020      7:0 listen sets
0x06     ``IDLE_LEN``    RW    0x0010      7:0 idle sets
0x07     ``AFE_LAT``     RW    0x0001      1:0 front-end latency in sets, changed only while the
                                           sequencer is stopped
0x08     ``DRV_AMP``     RW    0x0080      7:0 drive amplitude
0x09     ``REF_SEL``     RW    0x7F3F      6:0 reference coil 0, 14:8 reference coil 1
0x0A     ``GAIN0``       RW    0x8888      gains of channels 0 to 3, 4 bits each, channel 0 lowest
0x0B     ``GAIN1``       RW    0x8888      gains of channels 4 to 7
0x0C     ``GAIN2``       RW    0x0088      7:0 gains of channels 8 and 9
0x0D     ``MU``          RW    0x0008      3:0 LMS step shift
0x0E     ``STATUS``      RO    0x0000      0 ``busy`` (settings transfer), 1 ``afe_valid`` (shadow copy
                                           valid), 2 ``dsp_ready``
0x10     ``TBL_CTRL``    RW    0x0000      15:14 table, 7:0 address; reads 13 ``busy``, 12 ``error``
                                           of the last access
0x11     ``TBL_DATA0``   RO    0x0000      table word bits 15:0
0x12     ``TBL_DATA1``   RO    0x0000      bits 31:16
0x13     ``TBL_DATA2``   RO    0x0000      bits 47:32
0x14     ``TBL_DATA3``   RO    0x0000      bits 63:48
=======  ==============  ====  =========  ==============================================================

``STATUS`` bits 1 and 2 are synchronized copies and lag the other domains by a
few ring cycles.

Table access
------------

A write to ``TBL_CTRL`` starts one access in the dsp domain and sets ``busy``.
When ``busy`` clears, ``TBL_DATA0`` to ``TBL_DATA3`` hold the result. A write to
``TBL_CTRL`` while ``busy`` is 1 is ignored. If the dsp domain is not ready
(``STATUS.dsp_ready`` is 0) when the access starts, it ends at once with
``error = 1`` and data zero.

=====  =================  ============================================================
Table  Content            Word
=====  =================  ============================================================
0      noise table        the 64-bit word at the address, four 16-bit bins; read clears it
1      baseline table     ``{32'b0, BQ, BI}`` at ``{freq_sel, coil}``, undefined until written
2      dsp status         ``{flags[15:0], dropped[15:0], sets[31:0]}``, address ignored
3      none               zero
=====  =================  ============================================================

Status flags: bit 0 and 1 baseline valid for frequencies 0 and 1, bit 2
``dsp_ready``, bit 3 the epoch of the last processed set (so the MCU can tell
when new settings have reached the dsp side). ``sets`` counts processed sets since the last dsp reset and
``dropped`` the sets discarded before they reached the dsp side.

An access takes at most 40 ``clk_dsp`` cycles in the dsp domain plus two
synchronizer delays in each direction, whatever window the sequencer is in.
When a table word is written after a set is given in the specification
(section Lane controller).

A dsp reset during an access does not end it. The access waits through the
reset and the memory clear and then ends with ``error = 0`` and the word as
the table then stands. Where the ring node had already seen the dsp side's
answer before the reset, the access ends with the word read then.

Shared resources
----------------

Where two requests can meet on one address or resource, the outcome is as
follows.

======================================  ============================================================
Requests                                Outcome
======================================  ============================================================
Ring read of the noise table against    The window-end update goes first. A ring read of a word that
the idle window-end update              the update is about to change returns the updated word, then
                                        clears it. The order between the update and a ring read of
                                        an untouched word is free.
Ring read of the baseline table         The calibration write goes first. A ring read returns the
against a calibration write             word as it stands after every write that came before it.
Correlator writes against centroid      The correlator writes go first and the centroid waits. They
reads of the amplitude buffer           use different halves, so the order is free.
Lane bank port A against port B         The schedule never reads and writes one address in the same
                                        cycle. A tap is written before the next set reads it.
Report replacement                      A new report never changes ``rpt_data`` while ``rpt_valid``
                                        is high. It waits, replacing an older waiting report, and
                                        then carries ``overrun = 1``.
                                        From release 1.2 a no-pen report that
                                        is dropped (quiet set) replaces nothing.
                                        A report in the cycle where the report
                                        register is taken goes to the waiting
                                        register after the move. This is no
                                        overrun.
Settings write during a transfer        The running transfer completes with the old values, and
                                        another transfer with all current values follows.
Table access write while busy           Ignored.
======================================  ============================================================
