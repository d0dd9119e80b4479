emr_demod specification
=======================

``emr_demod`` is the coil-scan resonance demodulator of the EMR pen digitizer.
It takes 16 receive ADC channels from the analog front end, runs a 128-point
sliding DFT over ``BINS`` candidate resonance bins on every channel, and hands
the controller MCU one record per channel and window (peak bin and
baseline-corrected magnitude) and two records per frame (pen presence,
frequency, tip pressure, position and tilt). It is one flat block on IHP SG13G2
with eight SRAM macros, clocked at 144 MHz.

This document is the reference for the model (``model/``), the RTL and the
testbench. Ports, registers and record formats are in ``interface.rst``.

Clocks and resets
-----------------

* ``core_clk`` runs at 144 MHz (6.944 ns), 64 times the 2.25 MS/s sample rate.
  Every unit except the AXI4-Lite front end runs on it.
* ``axi_clk`` runs at 72 MHz (13.888 ns). It is ``core_clk`` divided by two at
  the chip top and arrives on its own port, edge-aligned with every other
  ``core_clk`` edge. The two clocks are timed together, and no path between
  them has a synchronizer.
* The skew between the two clock ports must stay within 0.1 ns at every corner
  (an integration requirement). The SDC adds it to the uncertainty of the
  paths between the clocks, so the crossings are signed off with it.

Each reset pin is asserted asynchronously by the chip, but inside the block it
is synchronized on assertion and on release by two flops of its own clock that
have no asynchronous clear (``emr_reset_sync``). Every flop of the domain is
reset from that synchronized net, so a reset edge reaches every flop from one
clock edge. The release is timed at the flops' reset pins (recovery and
removal). The assertion is timed through the flops' clear arcs, from each
synchronizer's second flop into the other clock domain and into the SRAM
inputs, for setup and hold at the slow and fast corners. Paths from the
assertion to the domain's own flops need no timing, because those flops are
held in reset. The flow's setup repair sees the assertion paths into the
SRAM inputs and into the other domain, and no other reset path: with the
set and clear arcs on, the paths into the domain's own registers and clock
gates, into the outputs and from the inputs are false paths for the
repair, and hold is repaired with the arcs off. Before each repair on
extracted parasitics, every rebuffer cell whose only load is another
buffer goes: the setup repair strings such cells on the reset trees, where
they isolate no load and only add delay (five ``buf_16`` in a row carried
the AXI reset to ``u_axi.axi_address[10]`` in run r32). In the scan modes
(``scan_mode`` high) the synchronizer is bypassed and the pin drives the
domain reset directly.

While a domain is in reset, every clock gate of that domain is held open
through its test enable, so each gated flop sees clock edges with its reset
asserted. In a two-state simulation (the bench's) a reset that is low from
power-up gives the asynchronous reset pins no falling edge, and the gated
registers then take their reset values on those clock edges: with the test
enable at ``scan_en`` alone, ten of the twelve bench runs fail. The test enable of every gate is
``scan_en`` or the complement of the domain reset, one net for each domain,
launched by ``stage[1]``. Since ``stage[1]`` is clocked with the flops, about
2 ns after the root gates at the slow corner, the net's tree is built at
placement from ``buf_8`` groups at most 200 um wide and then 600 um, and
later repair may not restring it. Run r5 missed setup here by 1.66 ns, with
weak buffers that repair had strung into the tree. A copy of the second
stage loaded from ``stage[0]`` and clocked early (run r10) broke the
synchronizer rule that the first stage feeds one flop, and was removed.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
     - what the other domain sees
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - every core register: configuration to its reset value, sequencer to
       stop, counters, summaries, record queue, interrupt, baseline-valid
       bits; the first window after it is fresh. SRAM contents are kept.
     - the core's in-reset flag is high from the second ``core_clk`` edge
       after the pin falls until the third edge after it rises, so at least
       one ``axi_clk`` edge sees it however short the pulse. The AXI front end
       then accepts no new transfer, and a transfer in flight completes with
       SLVERR.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - the AXI front end: no response is pending, every ready and valid
       output is low, the request to the core is withdrawn.
     - the core completes the request that it has already taken and then
       drops its acknowledge. A write that the core had taken takes effect.
       A request that it had not taken is lost. An SB access whose request
       is withdrawn before the store answers completes without an
       acknowledge, so a later request never gets its data. Scanning goes on.

The minimum lengths cover the synchronizer (two cycles), one full request and
acknowledge exchange at the slower clock, and margin. Both resets may be
asserted together from any state. After a reset ends, the first access in the
first cycle is held off by the ready outputs until the domain is running.

Sample timing
-------------

The front end sends ``fe_sample`` (16 channels of 12-bit two's complement,
channel c in bits 12c+11:12c) with a one-cycle ``fe_strobe`` every 64 cycles.
Both are captured by the west input register. The cycle in which the
registered strobe is high is phase 0 of a sample period.

The block keeps its own sample timer, a phase counter from 0 to 63 that runs
free. The timer is aligned (its phase forced to 0 by a registered strobe) only
while the sequencer is idle: in stop mode, after reset until the first slot,
after a commit in stop mode until the first slot, and in the resync state
after a strobe error. No readout pass runs in such a
period. The cycle of the aligning strobe counts as phase 0 and starts a
period, and the timer reads 1 in the next cycle. While a scan runs, the lane
schedule follows the timer alone.

Inside a receive window, a strobe error is either a registered strobe at a
phase other than 0 or phase 0 without a registered strobe. Outside receive
windows strobes are not checked while a scan runs. A strobe error found at
phase 63 belongs to the next period, so it counts only when that period is
a window period. A strobe error aborts the window at once (see Strobe
errors).

Processed samples
-----------------

Only samples of receive-window periods are processed. Window position p (0 to
127) is the index of the period inside its window. For channel c, let x(p) be
the sample of period p of the current window and x_old(p) the sample at the
same position of the previous processed window, kept in the delay line. The
delay line records only processed samples, so idle periods, inactive slots and
stops change nothing.

A window is fresh when it is the first after a core reset or the first after
a window with a strobe error. A fresh window takes the state as zero on its
first update and takes every x_old(p) as zero.

Sliding DFT
-----------

Bin b (0 to BINS-1) has frequency index k = 30 + b of the 128-point DFT, a
spacing of 17.58 kHz, from 527.3 kHz (b = 0) to 650.4 kHz (b = 7).

Twiddle table
~~~~~~~~~~~~~

The quarter-wave table holds Q[j] = round(2047 sin(pi j / 64)) for j = 0 to
32 (round half away from zero; no value lies on a tie). For an index i from 0
to 127, with quadrant q = i div 32 and r = i mod 32:

===  ==========  ==========
 q    C[i]        S[i]
===  ==========  ==========
 0    Q[32-r]     Q[r]
 1    -Q[r]       Q[32-r]
 2    -Q[32-r]    -Q[r]
 3    Q[r]        -Q[32-r]
===  ==========  ==========

Every value fits 12-bit two's complement (-2047 to 2047).

Update
~~~~~~

For each channel c, bin b and processed position p, with i = (k p) mod 128 and
d = x(p) - x_old(p) (13 bits):

* RE(c, b) += d C[i]
* IM(c, b) += d S[i]

Both 25-bit products are added exactly to 32-bit two's complement state. A
128-sample sum cannot exceed 128 x 4095 x 2047 < 2^31, and the term that enters
and the term that leaves use the same table entry, so after the last sample of
a window that is not aborted the state equals the DFT of that window alone:

  RE(c, b) = sum over p of x(p) C[(k p) mod 128], and IM likewise with S.

This holds for fresh and continued windows, whatever the coil selection, the
idle time or the stops between them. The model computes spectra this way.

State banks and lanes
~~~~~~~~~~~~~~~~~~~~~

Lane 0 owns channels 0 to 7 and lane 1 channels 8 to 15. Lane entry e = l BINS
+ b holds local channel l (0 to 7) and bin b, so a lane has 8 BINS entries
(64 at BINS = 8). Lane n keeps RE in macro REn and IM in macro IMn at address
{0, bank, e}. The bank is the window's parity (a count of windows since reset).
A window's first update reads the other bank, which holds the closed window's
final state, and writes its own bank. Later updates read and write their own
bank, so the closed window's state stays whole through the next window.

Schedule
~~~~~~~~

Each lane has 64 slots a sample period. In slot e the lane issues the port A
read of entry e, registers the read data at the macro pins one cycle later,
multiplies and accumulates from registered operands (two cycles) and drives
port B with the registered sum. A valid bit travels with every slot's
operation through each stage of the update and the readout, so an operation
issued in the last slots of a period completes in the next one whatever that
period does. No entry is read again before its previous write has completed
(64 cycles apart).

The readout pass of a window runs in the sample period after its last
processed sample. In slot e it reads entry e of the closed bank. When the next
window starts in that period, its first update uses the same read. Otherwise
the lane runs the reads alone. Both lanes feed the readout in step.

Engine pipeline
~~~~~~~~~~~~~~~

The update of window position p runs in these steps. Phases count from the
period in which the sample is processed, and a phase past 63 falls in the next
period. Every step is registered at the end of the phase given.

=====================================================  ==========================
step                                                   phase
=====================================================  ==========================
west input register takes x(p)                         63 of the period before
differences d = x(p) - x_old(p) registered             0
delay line writes x(p) at {p, 0} and {p, 1}            1 and 2
delay line reads x_old(p+1) at {p+1, 0} and {p+1, 1}   3 and 4 (data at 4 and 5)
twiddle pair of slot e registered                      e
port A read of entry e at the macro pins               e
read data registered at the macro pins                 e+1
operands d, C and S registered                         e+1
state and products reduced to two rows, registered     e+2
sum registered                                         e+3
port B write of entry e                                e+4
=====================================================  ==========================

The delay line is read for the position after the current one, so x_old of the
next processed sample waits in its registers before that sample's period
starts, through any idle periods and stops. A window has exactly 128 processed
samples, or the next window is fresh, so the position after 127 is position 0
of the next window. Because d settles only at the end of phase 0, the operands
of slot e are registered with its read data, and the state (zero for a fresh
window's first update) joins the products in the reduction. The last slot
writes port B at the end of phase 3 of the next period, well before entry 63 is
read again.

Latency budget at BINS = 8, from the edge at which the west input register
captures a window's last sample (t0):

======================================================  ================
step                                                    edge
======================================================  ================
last update reads                                       t0+1 to t0+64
readout pass reads                                      t0+65 to t0+128
read data registered                                    t0+129
round and saturate, subtract baseline                   t0+131
magnitude, peak select                                  t0+134
last two channel records at the east output register    t0+135, t0+136
======================================================  ================

The requirement is at most 144 cycles. The RTL may move a step by a cycle or
two where timing needs it, and the testbench measures the result
(``FIGURE latency_cycles``). Operand isolation is done by clock-gated operand
registers, so no gate stands in front of the multipliers and no stage is added
to the read-add-write loop.

Readout
-------

For each entry of the closed bank, in slot order:

* Rounding and saturation: R = sat16((RE + 4096) >>> 13), and I likewise
  (half-up rounding, arithmetic shift, saturation to -32768 and 32767). A
  full-scale tone at a bin centre (amplitude 2047) gives about 32738.
* Baseline: the coil's baseline word is read from SB_B two cycles ahead. Each
  baseline field Bf is a 16-bit signed value in units of 1/16 spectrum LSB.
  Its integer part is Bi = Bf >>> 4. When the coil's baseline-valid bit is
  set, the corrected value is Cr = sat16(R - Bri) and Ci = sat16(I - Bii).
  When it is clear, Cr = R and Ci = I.
* Magnitude: mag(a, b) = max(\|a\|, \|b\|) + (min(\|a\|, \|b\|) >> 1), with
  \|-32768\| = 32768. The result is at most 49152 and fits 16 bits unsigned.
  The corrected magnitude uses (Cr, Ci). The raw magnitude uses (R, I).
* Peak: per channel, the bin with the largest corrected magnitude. On a tie
  the lower bin wins.
* Spectrum store: the rounded (R, I) of every bin of a valid window is written
  to SB_S at the coil's address. A window with a strobe error writes nothing.

The channel's coil comes from the window's context (Coil map). For each
channel of a valid window the readout also records, per coil, for the frame:

* measured: the coil was measured by a valid window of this frame.
* eligible: measured, and its baseline-valid bit was set at that readout.
* qualify: 2 x peak magnitude < THRESHOLD, from the coil's latest measurement
  (the peak magnitude of its channel record, so corrected when the valid bit
  was set).
* per axis (X coils 0 to 39, Y coils 40 to 63), the eligible coil with the
  largest peak magnitude, with its bin. It is replaced only by a strictly
  larger one, in completion order (windows in order, and inside a window
  channels 0, 8, 1, 9, ... 7, 15).

A coil measured twice in one frame keeps the later spectrum in SB_S; the
running maxima see both. The eligible and qualify bits come from its later
measurement. The first valid window of a frame clears the frame context in
phase 0 of its readout period.

Readout pipeline
~~~~~~~~~~~~~~~~

Lane 1 runs one cycle behind lane 0, so the two lanes take the SB_B read data
register and the SB_S port in alternate cycles, and lane 0's channel record
is written one cycle before lane 1's. For entry e (bin b), phases count from
the readout period, and every step is registered at the end of the phase
given.

============================================================  ======  ======
step                                                          lane 0  lane 1
============================================================  ======  ======
SB_B read of the bin pair's word at the macro pins (b even)   e+1     e+2
entry read data registered by the lane                        e+1     e+1
rounded (R, I) registered                                     e+2     e+3
SB_B word in its read data register (b even)                  e+2     e+3
(Cr, Ci) and the raw magnitude registered                     e+3     e+4
SB_S word of the bin pair written (b odd)                     e+3     e+4
corrected magnitude registered                                e+4     e+5
peak of the channel registered (last bin)                     e+5     e+6
channel record written to the records unit                    e+6     e+7
============================================================  ======  ======

The odd bin uses the upper half of the word, which waits one cycle in a hold
register. At BINS = 8 the last records are written in phases 5 and 6 of the
following period (t0+134 and t0+135), so they reach the east output register
at t0+135 and t0+136. The frame end is signalled one cycle after the last
record. A readout pass can follow another in the next period (see Sequencer
to engine), so the readout keeps a copy of the context at the end of each
readout period for the entries still in its pipeline.

Coil map
--------

X coil i (0 to 39) is on ADC channel i mod 10 with mux select i div 10. Y coil
j (0 to 23) is on channel 10 + (j mod 6) with select j div 6. The block
numbers coils 0 to 39 for X and 40 + j for Y. ``fe_coil_sel`` carries a 2-bit
select for each channel (channel c in bits 2c+1:2c), so the coil of channel c
with select s is 10 s + c for c < 10 and 40 + 6 s + (c - 10) otherwise. A
window therefore measures 10 adjacent-in-select X coils and 6 Y coils, all
distinct.

Baselines
---------

SB_B holds one baseline field for every coil, bin and component, in the same
layout as SB_S. The field is 16-bit signed with 4 fraction bits, so it covers
-2048 to +2047.94 spectrum LSB. A background beyond that saturates, which is
far above any no-pen background in a resonance bin.

Each coil has a baseline-valid bit. It is cleared by a core reset and by the
reload command, and set by an automatic load or by an AXI write to that coil's
SB_B words. SB_B contents after power-up are unknown, and a coil whose bit is
clear takes no part in presence, counts as zero in position, and says so in
its records.

At frame end the baseline pass visits every coil measured in the frame, in
coil order, with S the rounded spectrum in SB_S:

* valid bit set and the frame pen-absent: Bf' = sat16(Bf + trunc((16 S - Bf)
  / 64)) for every field (division truncating toward zero). The dead band is
  under 4 LSB of spectrum.
* valid bit clear and qualify set: Bf' = sat16(16 S), and the valid bit is
  set. A coil that the pen reaches (raw peak at or above half the threshold)
  is never loaded automatically, so a pen resting on the panel at reset does
  not become part of those coils' baselines, and no ghost stays once it is
  lifted. A coil that it reaches more weakly can load with part of its
  signal, so while such a pen rests it can be found at that coil.
* otherwise the word is left as it is.

The valid bit used by the pass is the one at pass time. The pass takes three
cycles per word. It reads SB_B and SB_S, reads SB_S again for the upper half
of the word, and writes the word back five cycles after its first read.

Frames
------

A frame is a list of one to four windows, each with its own coil selection. A
coarse-search frame is the four mux selects in turn (selection s on every
channel), so it measures all 64 coils. A fine-scan or hover frame is the MCU's
list (``COIL_LIST0`` to ``COIL_LIST3``, ``FRAME_LEN`` windows). A
neighbourhood of seven coils on the Y axis needs two windows.

At each window's first sample the sequencer captures the window's context:
coil selection, mode, frame number, position in the frame, last-in-frame, and
the fresh flag. A strobe error sets the context's error flag. The context
travels with the window to its readout, records and the frame-end work, so
nothing after the last sample reads the sequencer's current state.

Frame-end work
~~~~~~~~~~~~~~

It starts when the readout of the frame's last window has completed, and runs
in this order. It ends within 1,500 cycles, well before the next readout.

1. Presence. M* is the larger of the two axis maxima (X wins a tie), and the
   strongest coil and k* are that maximum's coil and bin. The frame is
   pen-present when an eligible coil exists and M* >= THRESHOLD.
2. Tracker (pen-present frames). It reads the strongest coil's corrected
   values at bins k*-1, k*, k*+1 from SB_S and SB_B.
3. Position (pen-present frames), X axis then Y axis.
4. The two frame records are queued.
5. Baseline pass.

The tracker and position read SB_S and SB_B as they are at frame end, and
subtract the baseline of a coil whose valid bit is set then (a reload after
the readout may have cleared it). Steps 1 to 4 take at most about 240 cycles
(five divisions of 22 cycles, two sequential sums of two products of 36
cycles each, and the reads). The baseline pass takes one cycle for each coil
that it leaves alone and 3 BINS / 2 cycles for each coil that it tracks or
loads, so the whole work is at most about 1,020 cycles at BINS = 8 and 830 at
BINS = 6.

A frame whose windows were all aborted has no eligible coil, so only its two
records are produced (not present, k*, strongest coil and M* 0, no baseline
pass). Aborted windows can read out a few periods apart, so such a frame can
end while the work of the frame before it still runs. Its frame end then
waits in a queue of three entries, and its records follow the records of the
frames before it. Such a frame may go ahead while the baseline pass of the
frame before it runs, because it uses neither macro.

Frequency tracker
~~~~~~~~~~~~~~~~~

With X(b) the strongest coil's corrected complex value at bin b (integers):

* a = X(k*-1) - X(k*+1), and b = 2 X(k*) - X(k*-1) - X(k*+1)
* num = Re(a) Re(b) + Im(a) Im(b), and den = Re(b)^2 + Im(b)^2
* frac = clamp(trunc(256 num / den), -128, 127), an 8-bit signed bin fraction

frac is 0 when k* is 0 or BINS-1, or den is 0. The frequency code is f = 256
k* + frac, and the tip pressure is pressure = clamp(PRESS_ZERO - f, 0, 2047),
since the pen's resonance falls as the tip is pressed.

Position and tilt
~~~~~~~~~~~~~~~~~

For each axis (X coils 0 to 39, Y coils 0 to 23 as j), let i_c be the axis's
strongest eligible coil. For offsets o from -3 to 3, m(o) is the corrected
magnitude at bin k* of coil i_c + o when that coil lies on the axis and is
eligible in this frame, and 0 otherwise (not measured, baseline not valid,
invalid window, or past the end of the axis). The raised-cosine weights are

  W(-3..3) = 37, 128, 219, 256, 219, 128, 37   (round(256 (1 + cos(pi o / 4)) / 2))

and

* den = sum W(o) m(o), num = sum o W(o) m(o)
* position = 256 i_c + trunc(256 num / den), or 256 i_c when den is 0, in 1/256
  coil pitch (16 bits unsigned)
* L = sum over o < 0 of W(o) m(o), R = sum over o > 0 of W(o) m(o)
* tilt = trunc(127 (R - L) / (R + L)), or 0 when R + L is 0 (8 bits signed,
  -127 to 127)

An axis with no eligible coil gives position 0, tilt 0 and its valid flag
clear. All divisions truncate toward zero and share one sequential divider
(``emr_divider``). It divides magnitudes, a 42-bit dividend by a 35-bit
divisor, into ten quotient bits, which hold every position and tilt quotient
and show when the tracker's must be clamped. The tracker and position units
fold the signs in without a negation.

Sequencer
---------

A slot is an excitation burst of BURST periods (``fe_tx_en`` high), a settling
time of SETTLE periods, one receive window of 128 periods (``fe_rx_window``
high) and a guard time of GUARD periods. BURST, SETTLE and GUARD may be zero.
``fe_coil_sel`` carries the slot's selection for the whole of an active slot
and is zero otherwise. ``fe_tx_coil`` carries TX_COIL during the burst.
``fe_tx_drive`` is a square wave during the burst, high for TX_HALF cycles and
low for TX_HALF cycles, starting high on the burst's first cycle, and low
otherwise. The ``fe_`` outputs change at the start of phase 0, the cycle in
which the registered strobe is high.

Modes:

====  ===========  ==================================================
code  mode         slots
====  ===========  ==================================================
0     stop         none; the sequencer is idle
1     coarse       frames of 4 windows, selection s on every channel
                   in window s; one slot in DUTY active
2     hover        frames from the coil list; one slot in DUTY active
3     fine         frames from the coil list; every slot active
====  ===========  ==================================================

An inactive slot has the same length as an active one and drives nothing.
After a commit the slot count restarts, so the first slot is active.

Commit
~~~~~~

MODE, SLOT_TIMING, TX_CONFIG and the coil lists are written to shadow
registers. A write of 1 to ``APPLY`` sets apply-pending. At a commit instant
with apply-pending set, the whole shadow set becomes active at once and
apply-pending clears. The commit instants are:

* in stop mode (and after reset), every period start, an aligning strobe
  included;
* after a commit in stop mode until the first slot, every aligning strobe;
* while scanning, the start of the last period of an active slot that holds a
  frame's last window, so every frame uses one complete list;
* in the resync state, the aligning strobe, when the aborted window was the
  last of its frame.

The new settings take effect from the next period. Until the first slot
after a commit in stop mode, every registered strobe aligns the timer, and the
first slot starts at the first wrap of the timer (phase 63 to 0) after the
commit instant. A write that lands in the same cycle as a commit instant waits
for the next one. Frames therefore always complete, and a window always has
exactly 128 processed samples or is aborted by a strobe error.

Strobe errors
~~~~~~~~~~~~~

A strobe error aborts the window at once: no later sample of it is processed,
its error flag is set, the strobe error counter counts one and the IRQ bit is
set. The readout pass still runs in the next period of the timer, and the
window's 16 channel records are sent with the error flag set and zero bin and
magnitudes. It writes no spectrum, sets no measured bits and takes no part in
presence or position. If it was the last window of its frame, the frame ends
as usual. The slot ends with the window, so the ``fe_`` outputs are low from
the next period.

After that readout period the sequencer is in the resync state: it drives
nothing and lets the next registered strobe align the timer. The period that
the aligning strobe starts is idle (it is a commit instant when the aborted
window ended a frame), and the next slot begins one period later. It is the
next slot of the duty count, unless a commit restarted the count. The next
window is fresh. Only the disturbed window is lost, however many windows run
back to back.

Records
-------

Channel records leave in completion order, then the frame's two records. Each
summary is kept in its own register (16 channel summaries, frame records A and
B) until sent. A queue of summary indices keeps the completion order. A new
result for a summary that is still unsent overwrites it in place (keeping its
place in the queue) and sets the sticky overrun bit. A channel record also
gets its overrun flag set. Frame records have no such field. The east output
register loads the next record whenever it is empty or ``mcu_rec_ready`` is
high, and ``mcu_rec_ready`` drives that load enable directly, so no record is
lost or repeated. A summary written in one cycle can be in the east output
register at the end of the next. A frame record that replaces an unsent one
takes its queue place, so after an overrun a record B can leave before its
frame's channel records and record A. The frame number pairs A and B. A summary that leaves for the east output
register in the cycle of a new result for it is sent as it was, and the new
result is queued afresh.

Test and power
--------------

* Full scan, inserted by the flow: chains 0 to 6 on ``core_clk``, balanced,
  and chain 7 on ``axi_clk``. No chain mixes clocks or ends on a
  synchronizer's first stage. In ``shift``, ``scan_en`` holds every clock gate
  open, and ``scan_mode`` bypasses the reset synchronizers.
* While ``scan_mode`` is high, the ``fe_`` outputs, ``mcu_rec_valid`` and
  ``mcu_irq`` are held at their reset values by a gate after the port register.
* Clock gates are ``sg13g2_slgcp_1`` behind ``emr_clock_gate``, with the test
  enable on ``scan_en``, on every register bank with an enable. Each unit's
  branch also has a root gate (lane 0, lane 1, ingress and twiddle, readout
  and spectrum store, tracker, position and divider, records, register
  block), driven by the sequencer's enables and placed at the ``core_clk``
  entry (see Clock trees). Each SB macro's clock comes from a gate of its
  own, open for every access and for the edge after each read, and the
  sequencer's readout bank registers hang below a gate that opens at each
  window end, abort and deferred context load. The AXI front end's
  handshake registers (state, ready, valid, response and request) hang
  below a gate that is open outside the idle state and when a read, or a
  write with its data, arrives in it. Only the sample timer, the slot
  counters, ``strobe_q`` and the synchronizers run free. Idle macros have
  their memory enables low.
* Covering rule: no register or SRAM is enabled in a cycle in which a gate
  above it is closed, the edge after an SRAM read included. Assertions in
  the RTL check it in every bench run while the unit's reset is asserted
  and from its first reset on, which is time 0 when the reset is low from
  power-up. Before the first reset has passed a unit's synchronizer, every
  register and macro word is arbitrary and is cleared or written before it
  is used, so a lost edge there cannot matter. The two sequencer checks
  hold from any start and are not qualified.

Power budget
~~~~~~~~~~~~

Coarse search at one slot in eight meets 15% of fine-scan power only if the
always-running power is about 3% of the active power. With the active power
estimated at 7.5 mW, that leaves about 0.2 mW for the free-running timer,
counters, synchronizers, root gates and clock trunk. The coarse and hover
ratios are measured from the bench workloads on the synthesized netlist first
and on the final netlist with parasitics.

Memories
--------

=============  ==================================  ===========================================  ===================
instance       macro                               organization                                 accesses a period
=============  ==================================  ===========================================  ===================
DL0, DL1       RM_IHPSG13_1P_256x48_c2_bm_bist     4 channels of 12 bits a word, 2 words a       2 reads, 2 writes
                                                   sample, address {p, half}; DL0 channels
                                                   0 to 7, DL1 channels 8 to 15
RE0 IM0 RE1    RM_IHPSG13_2P_256x32_c2_bm_bist     address {0, bank, entry}; upper half spare   64 port A reads,
IM1                                                                                             64 port B writes
SB_S           RM_IHPSG13_1P_256x64_c2_bm_bist     two bins of one coil a word, address          readout writes,
                                                   {coil, bin pair}                              tracker and
                                                                                                 position read
SB_B           RM_IHPSG13_1P_256x64_c2_bm_bist     same layout as SB_S                           readout reads,
                                                                                                 pass reads/writes
=============  ==================================  ===========================================  ===================

Every macro sits behind its wrapper (``emr_sram_delay``, ``emr_sram_state``,
``emr_sram_spectrum``), with A_DLY and B_DLY tied high and the BIST inputs
tied off. SRAM contents are not reset.

Timing
------

* The SRAMs give read data 5.2 to 5.4 ns after the clock at the slow corner,
  against 6.944 ns, so each read data register is placed at the macro pins and
  the SRAM clock pins are tapped about 0.5 ns ahead of their registers.
* SRAM input hold is 0.9 to 1.4 ns at the slow corner and about 0.4 ns at the
  fast one, more than the early SRAM clock covers. The budget is one delay cell
  (``sg13g2_dlygate4sd3_1``) for each of the about 500 driven SRAM inputs,
  about 8,000 um2, in the pin strips beside the macros.
* The state and the two 13x12 products of an update (radix-4 Booth terms)
  are reduced to two carry-save rows in one cycle from registered operands,
  and the low 8 bits of the rows are added in the same cycle. The high 24 bits
  are added in the next cycle. Every carry comes from a prefix tree.
* The three ready inputs (``mcu_rec_ready``, ``s_axi_rready``,
  ``s_axi_bready``) are not registered. The east path has about 2 ns of slack.
* No multicycle or false path inside a clock is used. The reset pins carry a
  set_max_delay with a false hold path, since they are asynchronous inputs
  that reach only the synchronizers.

Clock trees
~~~~~~~~~~~

``core_clk`` enters in the middle of the south edge, below the gap between
RE0 and IM0, and ``axi_clk`` at the south-east corner. The ``core_clk`` root
gates of lane 0, the readout, the spectrum store, the records and the SB
macros stand at the entry, in the lane 0 channel above the pin. Those of the
sequencer, the register block, the ingress, the twiddle table and lane 1
stand beside the sequencer's phase counter, at the far end of the one
full-rate branch that carries the clock to the free-running registers
(phase counter and ``strobe_q``) and that runs there in any case. The SB
macro gates stand on the same branch 300 um above the entry, in the middle
channel that the SB macros' pins face, where their enables from the store
close (release run r18 missed there by 0.15 ns with the gates at the
entry). The groups are set at placement and held through the tree stage. The full-rate
part of ``core_clk`` is then the pin net, one ``buf_2`` for the entry's
gates, the gates' clock pins and that branch, and each unit's distribution
runs below its own gate, so it toggles only in the cycles that the unit
needs. In release 1.0 the tree builder moved every gate to the middle of its
sinks, and the full-rate trunk to them took 0.63 mW of coarse search's
3.58 mW (``runs/entry_gate_estimate.rst``). The ``axi_clk`` gates stay with
the front end, whose own state and the north port's inputs give their
enables, so the ``axi_clk`` trunk still runs to the north-east corner at
full rate (review finding Q6).

The tree builder spans a net's sinks with an H-tree of ``buf_8`` cells,
which for sinks within 40 um of each other, or for a few registers across
the die, runs at full rate for nothing (trials t3 to t6 in
``runs/r17_short_clock.rst``). The full-rate nets are therefore rebuilt
by hand after the tree is built: the entry's gates on one ``buf_2`` for each
eight, and the free-running branch and the whole ``axi_clk`` tree as a row
of ``buf_4`` repeaters 300 um apart with one ``buf_4`` for each group of at
most eight sinks no wider than 150 um, fed from the nearest repeater.

Only the gates are early. Every register, free-running or gated, is
balanced to the tree's common arrival, so the gates' enables, which come
from the units' registers, travel back to the entry as plain timing paths
with about 3 ns for their logic and wire at the entry and about 0.6 ns
more at the phase counter. The worst of them is reported at
the tree stage and on the final database (``cts_root_enables.txt`` and
``final_root_enables.txt``). Trial j of run r7 missed these paths by 6 ns
on a tree whose registers still spread from 3 to 8 ns
(``runs/r7_clock_branches.rst``).

Everything above the root gates runs at full rate, so that part carries no
delay: the tree builder's own latency balancing is off, and each gated
branch is brought to its clock's target arrival by delay cells below its own
gate, where they stop with the branch. Only the free-running registers
(sample timer, slot counters, synchronizers) get full-rate delay cells, and
neighbours share one chain behind a ``buf_2``: registers that hang alone on a
net which also reaches gates, at most eight within 80 um (160 um for
full-rate ones, across the trunk's nets). An SRAM clock tap whose lead over
its read data registers is too long is trimmed with a delay cell for each
0.7 ns and ``buf_2`` steps for the rest. ``axi_clk`` is balanced against
``core_clk`` at its port by one ``buf_4`` and then delay cells while the
two trees' crossing registers lie over 0.7 ns apart, ``buf_4`` steps below
that.
Every port register is held within 0.3 ns of its clock's mean arrival over
the port registers at the tree stage, on placement estimates, and within
0.25 ns in each repair round on extracted parasitics, inside sign-off's
0.5 ns. An early one gets delay cells in front of its clock pin. A late one
takes its clock one net up its branch where that net's arrival lies nearer
the mean, a buffer drives it and it keeps a free load; otherwise the buffer
that drives the net above, or else its own net's buffer, takes the next
size up. In run r32 routed wires put ``u_readout.frame_measured[12]`` 0.43
ns after the mean (0.338 ns at sign-off), below a net that already held
eight loads.

A gate whose registers lie on both sides of a macro row gets a ``buf_8`` for
each side before the tree is built, and the tree builder makes a tree below
each of them. Otherwise its leaf clusters mix the two sides, and their wires
detour round the macros. In run r10 such wires put the registers of a
records channel up to 1 ns apart on routed wires, which placement estimates
did not show. A gate that placement left across a macro row from the
largest group of its registers moves to the middle of that group before
the tree is built, so that the clock does not cross the row twice.

The balance below the gates brings early branches up to the target but no
late branch down. After it, a gate whose registers' mean arrival lies more
than 0.1 ns past the target sheds levels, one step at a time on fresh
placement estimates, until its mean reaches the target:
its clock pin moves up past the buffer that drives its net, where a buffer
drives the net above, within the fanout limit and 300 um of the gate, or
else a tree buffer below it that is another buffer's only load goes. The
gates' own drive buffers, the side buffers and the SRAM taps stay. In run
r31 the register block's SB gate stood north of SB_S, 530 um from its 47
registers, behind three levels of its root gate's tree with seven more
below it, and its registers arrived 0.9 to 1.1 ns after the ``core_clk``
mean.

Each repair round on extracted parasitics after routing brings back the
leaf nets whose registers lie more than 0.35 ns from their clock's median
arrival at the slow corner: above a late leaf net a balance cell or the
leaf's own driver goes, where no register below it then falls under the
band, a gate whose registers' mean still lies past the band sheds up to
three levels as at the tree stage, and an early leaf net gets ``buf_2``
steps at its driver. Before that, a leaf net with a register clock pin over
0.12 ns of slew at the slow corner (about 73 ps at the typical one, against
sign-off's 150 ps) gets its driver one size larger, or a ``buf_8`` at the
centre of those pins where the driver is a ``buf_16`` or no buffer, and the
routed timing fix does the same for pins still over. Run r32 ended at 84 ps
on three registers of a leaf net that a ``buf_4`` drove across 140 x 136
um.

The skew of a tree is the spread of its register clock arrivals at the slow
corner, SRAMs aside:

=====================  =======
target                 value
=====================  =======
core_clk skew target   0.80 ns
axi_clk skew target    0.50 ns
=====================  =======

A setup path from the latest to the earliest register of the ``core_clk``
tree loses at most 0.8 ns, under 12% of the 6.944 ns period, on top of the
0.2 ns uncertainty. At the fast corner the same tree spreads about half as
far (0.92 against 1.84 ns in run r10), and a hold path from an early branch
to a late one needs that much data delay, which hold repair adds as delay
cells, so the target also bounds the hold cells. The ``axi_clk`` tree holds
the front end alone and has no reason for more than 0.5 ns.
``scripts/clock_report.tcl`` reads these targets from the table above.

Floorplan
---------

The macros are 596 x 119 um (DL), 703 x 137 um (state) and 784 x 119 um (SB),
0.713 mm2 in all. With the estimated 0.55 mm2 of cells, 53% starting
utilization gives a core of about 2.38 mm2, about 2010 x 1185 um at 1.7:1.
The outline is fixed at RTL freeze from the frozen netlist. Macros are not
rotated, and each row faces its pins to the logic that uses them.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 08bbbe5. Its synthesis (run r3 in ``runs/``) gives
468,239 um2 of standard cells at BINS = 8, which with the macros and 53%
starting utilization fixes the outline. The floorplan script reads the die
and the core from this table, and fails when a netlist needs more than 54%
of the core (the 53% target with the floorplan check's band of 1%):

==================  =======================================
item                value
==================  =======================================
die                 1987.20 x 1190.70 um (2.366 mm2)
core                1946.88 x 1145.34 um at (20.16, 22.68)
core aspect ratio   1.70
starting use        52.98% (cells and macros over the core)
==================  =======================================

A later RTL change needs a reason from a report, a review or a failing test,
named in its commit. Changes since the freeze:

* The clock gates' test enables came from a copy of each reset
  synchronizer's second stage. Reason: the setup check of sign-off run r5,
  whose 45 failing endpoints at the slow corner all ran from
  ``u_reset_core.stage[1]`` to gate test enables (worst -1.663 ns). Review:
  finding S7 in ``doc/design_review.rst``.
* The copy is removed, and the test enables are again ``scan_en`` or the
  complement of the domain reset. Reason: the crossings check of sign-off
  run r10, since the copy was loaded from the synchronizer's first stage.
  Review: finding S8 in ``doc/design_review.rst``.
* Release 1.1: each SB macro is clocked from a new gate, ``u_macro_gate``
  (memory enable or ``read_pending``), with ``read_pending`` and the data
  gate below it, and ``context_deferred`` and ``readout_bank`` move below a
  new gate, ``u_bank_gate``. Reason: the release 1.1 estimate
  (``runs/entry_gate_estimate.rst``), in which the SB taps and these
  registers would otherwise stay at full rate. Review: the release 1.1 rows
  in ``doc/design_review.rst``.
* Release 1.1: the SB macro gates open on register terms alone, a superset
  of the memory enable, and the bank gate in phase 62 and in phase 63 with a
  deferred context. Reason: review finding Q1 and the enable slacks at the
  tree stage of trial t3.
* Release 1.1: the AXI front end's handshake registers move below a gate,
  ``u_control_gate``. Reason: the power split at the tree stage of trial
  t11, where coarse search met 15% by 0.02% and the front end's eleven
  free-running registers took about 0.03 mW at full rate
  (``runs/r17_short_clock.rst``). Review: finding Q5.
* Release 1.2: the ID register's version field comes from
  ``u_version`` (``rtl/emr_version_tie.sv``), one tie cell a bit, in place
  of a constant that synthesis folded into the read multiplexer. Its value
  stays 0x01. Reason: the release 1.2 plan, under which a fix found after
  the base layers are made must be able to set the version in metal alone.
  Review: the release 1.2 rows in ``doc/design_review.rst``.

=========================  ===============================================  ===========  ===================
row, south to north        macros, west to east                             orientation  pins face
=========================  ===============================================  ===========  ===================
S, on the south core edge  RE0, IM0                                         MX           lane 0 channel
L                          DL0 on the west edge, SB_B on the east edge      MX           middle channel
U                          DL1 on the west edge, SB_S on the east edge      R0           middle channel
N, on the north core edge  RE1, IM1                                         R0           lane 1 channel
=========================  ===============================================  ===========  ===================

* The SB macros stand 20 um from the east core edge. Flush with it, their
  corners left no routing track between the records corner and the clock and
  scan pins at the south-east corner.
* RE0 and IM0 stand 7.6 um apart, their side halos meeting in the gap.
  ``core_clk`` and ``core_rst_n`` enter through it.
* The middle channel holds the ingress at its west end between DL1 and DL0,
  the sequencer, twiddle table and differences in the centre, and the readout,
  spectrum store, tracker, position and records at its east end between SB_S
  and SB_B. The ``fe_`` pins are on the west edge of this channel and the
  ``mcu_`` pins on its east edge, so the 192-bit sample bus enters the ingress
  directly and crosses no macro.
* Each lane sits in its channel beside its own state macros. Between a lane
  and the middle channel only 13-bit differences, the 24-bit twiddle, control
  and the readout data cross, through the gap between DL and SB.
* The north-east corner holds the AXI front end and register block, with the
  ``s_axi_`` pins above it. The south-east corner holds ``axi_clk``,
  ``axi_rst_n`` and the scan pins. ``core_clk`` and ``core_rst_n`` sit in the
  middle of the south edge, below the gap between RE0 and IM0.
* Power grid: Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
  straps that are the block's supply pins. Metal5 straps cross each macro's
  Metal4 supply pins (VDD! and VDDARRAY! to VDD, VSS! to VSS). TopMetal2 is
  left to the chip top. Signals route on Metal1 to Metal5.

IR budget
~~~~~~~~~

The block's limit is 3% per rail (32 mV at 1.08 V). The chip top's own share
of the drop comes on top of it.

Units and their interfaces
--------------------------

=======================  ==========================================================================
module                   function
=======================  ==========================================================================
``emr_ingress``          west input register, delay-line control, prefetch of x_old, 16 differences
                         of 13 bits, the ``fe_`` output registers and their scan-mode gate
``emr_twiddle``          quarter-wave table, one (C, S) pair a slot shared by both lanes
``emr_dft_lane`` (x2)    one bin update a cycle, read-modify-write of RE and IM, ping-pong banks,
                         the readout reads
``emr_readout``          rounding and saturation, baseline subtraction, magnitudes, peak per
                         channel, per-coil frame context, channel summaries
``emr_spectrum_store``   SB_S and SB_B port arbitration, baseline-valid bits, frame-end sequence
                         and baseline pass
``emr_freq_tracker``     three-point interpolation and pressure map
``emr_position``         seven-coil centroid and tilt for each axis
``emr_divider``          sequential divider of magnitudes, ten quotient bits
``emr_sequencer``        sample timer, strobe checks, slots, modes, commit, window context, the
                         enables of every unit a period ahead
``emr_axi_frontend``     AXI4-Lite slave on ``axi_clk``, request and acknowledge to the core
``emr_registers``        register block on ``core_clk``, SB access requests, interrupt
``emr_records``          summaries, completion-order queue, east output register
``emr_clock_gate``       wrapper of ``sg13g2_slgcp_1``
``emr_reset_sync``       two-flop reset synchronizer with the scan-mode bypass
``emr_sram_delay``       wrapper of RM_IHPSG13_1P_256x48_c2_bm_bist
``emr_sram_state``       wrapper of RM_IHPSG13_2P_256x32_c2_bm_bist
``emr_sram_spectrum``    wrapper of RM_IHPSG13_1P_256x64_c2_bm_bist
=======================  ==========================================================================

Phases below count the cycles of a sample period, phase 0 being the cycle in
which the registered strobe is high (or would be).

Sequencer to engine
~~~~~~~~~~~~~~~~~~~

The sequencer gives the timer ``phase`` every cycle and, for each period, the
control of the next period, stable from phase 63 of the period before:
``next_update`` (a window sample is processed), ``next_pos`` (p),
``next_fresh``, ``next_bank``, ``next_readout`` (a readout pass runs) and
``next_readout_bank``. The ingress, the twiddle table and each lane register
their own copy at the end of phase 63. A strobe error found at phase 63 counts
as found in the next period, so the control of a period never changes after
phase 62. The exception is a strobe in phase 63 of the last idle period
before the first slot after a commit in stop mode. It aligns the timer, so
the slot's ``next_update`` is masked in that cycle, the ``fe_`` output
registers hold their idle values, and the period that follows is idle. ``next_fresh`` is high in every period of a fresh window, since the
ingress takes x_old as zero in each of them and the lanes take the state as
zero at position 0. A period with both a readout pass and an update holds the
first update of a window, whose read is the readout read of
``next_readout_bank``.

The context of a readout pass (``readout_coil_sel``, ``readout_frame``,
``readout_wpos``, ``readout_last``, ``readout_error``, ``readout_mode``)
changes at the end of phase 62 of the window's last processed period and is
held through phase 63 of the readout period. A window aborted in its first
period ends inside the readout period of the window before it, so its
context changes one cycle later, at the end of that phase 63.

In an update period the sample is in the west input register during phase 0,
slot e issues its port A read in phase e, and the read data is registered at
the end of phase e+1. In a readout period the lanes give the read data of
entry e, registered, with ``readout_valid`` in phase e+2 (phases 0 and 1 of
the following period for the last two entries).

Readout to records
~~~~~~~~~~~~~~~~~~

The readout writes at most one summary a cycle: a complete channel record
(overrun bit clear) with its channel index, lane 0's channel one cycle before
lane 1's. The frame-end sequence writes frame record A, then B. The records
unit sets the overrun bit where it replaces an unsent summary.

Registers to spectrum store
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register block gives THRESHOLD, PRESS_ZERO, the reload command, and one SB
request at a time (macro, write, word address, half, data and byte strobes),
which the store acknowledges once it is done, with the read data. The store
gives the baseline-valid bits, the frame-end busy flag, the count of ended
frames and the frame-done event.
