emr_demod interface
===================

This note gives everything that can be seen at the ports of ``emr_demod``:
the pins, the registers, the record formats and the outcome wherever two
requests can meet. It is the reference for the testbench. The behaviour
behind it is in ``specification.rst``.

Ports
-----

Every output is driven by a register. Every input except the three ready
inputs is captured by a register at the edge.

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - dir
     - width
     - clock
     - description
   * - west
     - ``fe_sample``
     - in
     - 192
     - core_clk
     - 16 channels of 12-bit two's complement, channel c in bits 12c+11:12c
   * - west
     - ``fe_strobe``
     - in
     - 1
     - core_clk
     - one cycle high with each sample, every 64 cycles
   * - west
     - ``fe_coil_sel``
     - out
     - 32
     - core_clk
     - 2-bit mux select of channel c in bits 2c+1:2c
   * - west
     - ``fe_tx_en``
     - out
     - 1
     - core_clk
     - excitation burst
   * - west
     - ``fe_tx_drive``
     - out
     - 1
     - core_clk
     - excitation square wave, TX_HALF cycles high and low
   * - west
     - ``fe_tx_coil``
     - out
     - 6
     - core_clk
     - coil to excite (0 to 63), valid while ``fe_tx_en`` is high
   * - west
     - ``fe_rx_window``
     - out
     - 1
     - core_clk
     - high during the 128 periods of a receive window
   * - east
     - ``mcu_rec_data``
     - out
     - 64
     - core_clk
     - record, valid while ``mcu_rec_valid`` is high
   * - east
     - ``mcu_rec_valid``
     - out
     - 1
     - core_clk
     - record valid
   * - east
     - ``mcu_rec_ready``
     - in
     - 1
     - core_clk
     - MCU accepts the record at the rising edge (not registered)
   * - east
     - ``mcu_irq``
     - out
     - 1
     - core_clk
     - interrupt, high while any enabled IRQ_STATUS bit is set
   * - north
     - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 14
     - axi_clk
     - byte address; bits 1:0 are ignored
   * - north
     - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_arvalid``
     - in
     - 1
     - axi_clk
     - AXI4-Lite valid
   * - north
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - out
     - 1
     - axi_clk
     - AXI4-Lite ready
   * - north
     - ``s_axi_wdata``, ``s_axi_rdata``
     - in, out
     - 32
     - axi_clk
     - write and read data
   * - north
     - ``s_axi_wstrb``
     - in
     - 4
     - axi_clk
     - byte strobes, honoured by every writable register and by SB_B
   * - north
     - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2
     - axi_clk
     - OKAY (0) or SLVERR (2)
   * - north
     - ``s_axi_bvalid``, ``s_axi_rvalid``
     - out
     - 1
     - axi_clk
     - response valid
   * - north
     - ``s_axi_bready``, ``s_axi_rready``
     - in
     - 1
     - axi_clk
     - master accepts the response (not registered)
   * - south
     - ``core_clk``, ``axi_clk``
     - in
     - 1
     -
     - 144 MHz and 72 MHz, edge-aligned
   * - south
     - ``core_rst_n``, ``axi_rst_n``
     - in
     - 1
     -
     - active low, asynchronous assertion
   * - south
     - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - scan shift enable, scan mode (low in functional use)
   * - south
     - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - scan chains (chain 7 on axi_clk); ``scan_out`` is low until the flow
       stitches the chains

AXI4-Lite
---------

The slave handles one transfer at a time. A write needs both its address and
its data. When a read and a write are both waiting, the read goes first. Each
transfer becomes one request to the register block on ``core_clk``, held as a
level until acknowledged. A register access completes within 24 ``axi_clk``
cycles of its last handshake. An SB access waits for its macro (see Where
requests meet). There is no time-out.

Responses are OKAY, except SLVERR for an unmapped address and for any
transfer that meets a core reset. A read of an unmapped address returns 0. A
write to a read-only register is ignored with OKAY.

While the core is in reset, ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` stay low. A ready raised at the edge at which the core
enters reset still completes its handshake, and that transfer ends with
SLVERR. While the AXI domain is in reset, every AXI output is low.

With the ready inputs high, a register read with ``s_axi_arvalid`` high in
cycle 0 has ``s_axi_arready`` high in cycle 1 and ``s_axi_rvalid`` high in
cycle 3. A register write with ``s_axi_awvalid`` and ``s_axi_wvalid`` high in
cycle 0 has ``s_axi_awready`` and ``s_axi_wready`` in cycle 1 and
``s_axi_bvalid`` in cycle 3.

Registers
---------

Offsets are bytes. Shadow registers take effect at the next commit (see
``APPLY``). Reset values are given in hex. Bits outside the listed fields read
0, and writes to them are ignored.

=======  ==============  ======  =========  =====================================================================
offset   name            access  reset      fields
=======  ==============  ======  =========  =====================================================================
0x000    ID              RO      E3D1_01xx  [31:16] 0xE3D1, [15:8] version 0x01, [7:0] BINS
0x004    STATUS          RO      0          [0] scanning (active mode is not stop), [1] apply pending,
                                            [2] frame-end work busy, [3] resync (waiting for a strobe),
                                            [5:4] active mode
0x008    IRQ_STATUS      W1C     0          [0] frame done, [1] strobe error, [2] overrun, [3] commit done
0x00C    IRQ_ENABLE      RW      0          [3:0] enable for each IRQ_STATUS bit
0x010    MODE            shadow  0          [1:0] mode (0 stop, 1 coarse, 2 hover, 3 fine), [6:4] DUTY - 1
                                            (one slot in 1 to 8, coarse and hover), [9:8] FRAME_LEN - 1
                                            (hover and fine; coarse always uses 4)
0x014    SLOT_TIMING     shadow  0          [7:0] BURST, [15:8] SETTLE, [23:16] GUARD, in sample periods
0x018    TX_CONFIG       shadow  80_00      [5:0] TX_COIL, [15:8] TX_HALF in cycles (0 holds the drive high)
0x01C    APPLY           WO      0          write 1 to [0]: apply pending; reads 0
0x020    COIL_LIST0      shadow  0          selection of window 0 of a list frame (``fe_coil_sel`` format)
0x024    COIL_LIST1      shadow  0          window 1
0x028    COIL_LIST2      shadow  0          window 2
0x02C    COIL_LIST3      shadow  0          window 3
0x030    THRESHOLD       RW      400        [15:0] presence threshold (corrected magnitude)
0x034    PRESS_ZERO      RW      800        [11:0] frequency code at zero pressure
0x038    COMMAND         WO      0          write 1 to [0]: reload baselines (clear every baseline-valid bit);
                                            reads 0
0x03C    STROBE_ERRORS   WC      0          [15:0] windows aborted by a strobe error, saturating; a write clears
0x040    FRAME_COUNT     RO      0          [11:0] number of the next frame to end
0x044    BASE_VALID_LO   RO      0          baseline-valid bits of coils 0 to 31
0x048    BASE_VALID_HI   RO      0          baseline-valid bits of coils 32 to 63
0x04C    RESULT_POS      RO      0          [15:0] position X, [31:16] position Y, of the latest frame
0x050    RESULT_PEN      RO      0          [7:0] tilt X, [15:8] tilt Y, [26:16] pressure, [27] present, of the
                                            latest frame
0x1000   SB_S            RO      --         spectra, 256 words of 64 bits (0x1000 to 0x17FC)
0x2000   SB_B            RW      --         baselines, 256 words of 64 bits (0x2000 to 0x27FC)
=======  ==============  ======  =========  =====================================================================

Reading a shadow register returns the shadow value. The active set is seen
through STATUS[5:4] and the ``fe_`` outputs. STROBE_ERRORS (WC) is cleared by
a write with byte strobe 0 or 1 set, whatever the data, and a read leaves it.
An error counted in the cycle of the clearing write leaves the count at 1.
An event in the cycle of the write that clears its IRQ_STATUS bit leaves the
bit set.
RESULT_POS and RESULT_PEN copy the fields of the latest frame records, so
they read 0 after a pen-absent frame.

The version field ID[15:8] reads 0x01 in this release. Each of its bits is
driven by a tie cell of its own (``u_version.g_bit[n].g_tie.u_tie``, high
for bit 0 and low for bits 1 to 7), and the read logic treats the bits as
signals. A metal-only change sets a bit by moving the loads of its net
``u_registers.version[n]`` to a tie of the other value, such as a spare
cluster's ``tiehi0`` or ``tielo0`` (doc/integration.rst, Spare cells).

SB windows
~~~~~~~~~~

The SB word of coil n (0 to 63) and bin pair j is at offset base + 32 n + 8 j,
low half first (offset bit 2 selects the half). The 64-bit word is
[15:0] real of bin 2j, [31:16] imaginary of bin 2j, [47:32] real of bin 2j+1,
[63:48] imaginary of bin 2j+1. SB_S fields are rounded spectra. SB_B fields
are baselines with 4 fraction bits. At BINS = 6, bin pair 3 is unused and its
contents are undefined. A write to SB_B writes the bytes that ``s_axi_wstrb``
selects in that half and sets the coil's baseline-valid bit.

Records
-------

``mcu_rec_data`` carries three record types. Unused codes never appear.

Channel record (type 0), one per channel and window:

=======  =======================================================================
bits     field
=======  =======================================================================
63:62    0
61:60    window position in the frame (0 to 3)
59:56    channel (0 to 15)
55:50    coil (0 to 63, Coil map)
49:47    peak bin
46       strobe error: the window was aborted; bin and magnitudes are 0
45       baseline valid for this coil at the readout
44       overrun: this summary replaced an unsent one
43:32    frame number
31:16    peak magnitude, corrected when bit 45 is set, raw otherwise
15:0     raw magnitude (no baseline) at the peak bin
=======  =======================================================================

Frame record A (type 1), one per frame:

=======  =======================================================================
bits     field
=======  =======================================================================
63:62    1
61:50    frame number
49       pen present
48:46    k*, the strongest coil's peak bin (0 when no coil is eligible)
45:38    frac, signed bin fraction in 1/256 bin (0 when not present)
37:27    pressure (0 when not present)
26:21    strongest coil (0 when no coil is eligible)
20:5     M*, its peak magnitude (0 when no coil is eligible)
4:2      number of valid windows in the frame
1:0      mode of the frame
=======  =======================================================================

Frame record B (type 2), right after record A except after an overrun:

=======  =======================================================================
bits     field
=======  =======================================================================
63:62    2
61:50    frame number
49:34    position X in 1/256 coil pitch
33:18    position Y in 1/256 coil pitch
17:10    tilt X, signed
9:2      tilt Y, signed
1        X valid (pen present and an eligible X coil)
0        Y valid (pen present and an eligible Y coil)
=======  =======================================================================

Position, tilt and the valid bits are 0 in a pen-absent frame. The frame
number counts frames from 0 after a core reset, modulo 4096. Channel records
carry the number of their window's frame. With ``mcu_rec_ready`` held high,
the channel records of a window leave in the order 0, 8, 1, 9, ... 7, 15 and
the last one is at the east output register at most 144 cycles after the edge
at which the west input register captured the window's last sample.

Interrupt
---------

``mcu_irq`` is high while any bit of IRQ_STATUS AND IRQ_ENABLE is set. Frame
done is set when record A of a frame is queued, strobe error when a window is
aborted, overrun when a summary is replaced unsent, and commit done at each
commit.

Scan mode
---------

While ``scan_mode`` is high, ``fe_coil_sel``, ``fe_tx_en``, ``fe_tx_drive``,
``fe_tx_coil``, ``fe_rx_window``, ``mcu_rec_valid`` and ``mcu_irq`` are held
low.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - AXI read of SB_S against the readout's writes or the tracker and
       position reads
     - the readout and the frame-end work have priority. The AXI read takes
       the first cycle in which SB_S is free and returns the word as it is
       then.
   * - AXI access to SB_B against a readout pass or the frame-end work
     - the access waits until no readout pass and no frame-end work is
       running, so a baseline write during a pass lands after the whole pass
       and is never overwritten by it.
   * - AXI write to SB_B between the readout of a coil and its frame end
     - the frame-end work uses the written value, and the pass sees the
       valid bit set by the write.
   * - reload command against a readout pass or the frame-end work
     - it waits until no readout pass and no frame-end work is running, then
       clears every valid bit, so the valid bits never change during a
       pass. An SB_B access that was requested after the command waits for
       the reload.
   * - shadow write or APPLY against the commit instant
     - a write that lands in the cycle of a commit instant, or later, waits
       for the next commit instant. The commit takes the shadow set as it is
       just before that cycle.
   * - a new channel or frame result against an unsent summary
     - the new result replaces the unsent one in its queue place, with the
       overrun flag set in a channel record, and IRQ_STATUS[2] is set. A
       frame record that replaces an unsent one takes its queue place, so
       after an overrun a record B can leave before its frame's channel
       records and record A. The frame number pairs A and B.
   * - ``mcu_rec_ready`` against a new record
     - a record transfers at each rising edge with valid and ready high; the
       next record is loaded in that same edge.
   * - core reset against an AXI transfer in flight
     - the transfer completes with SLVERR (a read returns 0). A write that
       the core had already performed keeps its effect on SB_B; registers are
       reset anyway.
   * - AXI reset against a transfer in flight
     - no response is given. A write that the core had already taken takes
       effect; otherwise it is lost.
   * - THRESHOLD write against a frame
     - the readout uses the value at each channel's readout (qualify), and
       the presence decision the value at frame end.
   * - PRESS_ZERO write against a frame
     - the tracker uses the value at its step of the frame-end work, so a
       write during that work may or may not reach that frame.
