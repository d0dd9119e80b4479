Pen-seen flag
=============

This ECO adds a sticky pen-seen flag to the register block, a change of the
kind that is found after the base layers are made, and builds it from spare
cells in metal only.

Why
---

When the MCU holds ``mcu_rec_ready`` low between polls, for example in hover
search, a short tap can be lost. RESULT_PEN copies the latest frame only, and
record A of a later pen-absent frame replaces an unsent pen-present one in its
queue place. The tap then leaves no trace but IRQ_STATUS[2], which every
overrun sets. STATUS[6] keeps it until the MCU clears the flag.

Change
------

==========  =====  ===========================================================
bit         reset  function
==========  =====  ===========================================================
STATUS[6]   0      pen seen: set when record A of a pen-present frame is
                   queued, held through later pen-absent frames
COMMAND[1]  --     write 1 with byte strobe 0 to clear STATUS[6]. The
                   baseline reload still needs bit 0.
==========  =====  ===========================================================

A pen-present frame that ends in the cycle of a clear wins, so the flag stays
set. A core reset clears the flag and an AXI reset leaves it. Both bits were
reserved. The patch gives the new bits and the outcome of a clear against a
frame end in the interface note (sections Registers and Where requests meet),
and adds the change to the specification's list of changes since the RTL
freeze.

RTL
---

The flag is one flop, ``u_registers.pen_seen``, with the asynchronous core
reset like the other registers of the block. It is set by ``frame_done`` with
``frame_data[49]`` (record A and its present bit) and cleared by the COMMAND
write decode with ``axi_wdata[1]``. Only bit 6 of the read multiplexer
changes.

The flop is clocked by ``root_clk`` below ``u_root_gate``, like
``apply_pending`` and ``reload_request``. The root enable already contains
``frame_done`` and ``axi_request``, so the gate is open in every cycle in
which the flag can change. No gate is added, the root enable stays as it is,
and so do the covering assertions.

Spares
------

Against the released netlist the change needs one spare ``sg13g2_sdfrbp_1``
and about five gates of the nand2, nor2, inv, a21oi and o21ai kinds:

* the set term, ``frame_done`` AND ``frame_data[49]``
* the clear term, the released COMMAND write decode AND ``axi_wdata[1]``
* the next state, set OR (flag AND NOT clear)
* bit 6 of the read data, the released bit 6 OR (STATUS decode AND flag)

The flop shares the clock leaf and the reset net of a released flop on
``root_clk`` whose arrival lies within the block's skew band, such as
``u_registers.apply_pending``.

Model and testbench
-------------------

The reference model keeps the flag as the interface note states it. A frame
end with a pen present sets it, and a COMMAND write with byte strobe 0 and
data bit 1 clears it, as does a core reset. A STATUS read compares bit 6
except while a frame that can set the flag ends. The case generator refuses a
clearing write inside such a frame end, because its outcome depends on the
cycle in which record A is queued. Every new check is a register read whose
expected value comes from the model, so the testbench gains only a ``+cases``
plusarg (see below). Two runs are extended:

* ``sbaccess`` reads STATUS in its first window and after frame 3, before the
  first pen-present frame, with bit 6 clear. It reads the flag set after
  frame 4, after the reload command written in frame 5 and after the
  pen-absent frame 6. It then writes COMMAND with data 0xFFFFFFFF and byte
  strobes 0xE, COMMAND with 0xFFFFFFFC, and STATUS and APPLY with 0x2, and
  the flag stays set. COMMAND reads 0. A COMMAND write of 0x2 with byte
  strobe 0 alone clears the flag and leaves BASE_VALID_LO and BASE_VALID_HI
  as they were. Frame 7 sets the flag again, and a last COMMAND write of 0x3
  clears it and every baseline-valid bit.
* ``resets`` runs two more fine frames after its last reset, a pen-present
  frame and then a pen-absent one, with ``mcu_rec_ready`` low, so the second
  record A replaces the first one in the queue. STATUS[6] reads 1 while
  RESULT_PEN reads 0. An AXI reset alone leaves the flag set and a core reset
  alone clears it, each checked by a STATUS read issued in the cycle in which
  the reset ends.

The other runs compare bit 6 in the STATUS reads that they already make. The
expected results of every run are generated again with::

   python3 model/gen_cases.py

On the released RTL the patched bench fails in 8 of its 12 runs (``workload``,
``hover``, ``resets``, ``edges``, ``backpressure``, ``idle``, ``strobe`` and
``sbaccess``), each on a STATUS read that expects bit 6. A clear in the exact
cycle of a pen-present frame end, which the frame wins, is not checked, since
the bench cannot place a write in the cycle in which record A is queued.

The testbench opens its cases from the project root, ``tests/cases`` unless
``+cases=FOLDER`` names another folder, which the patch adds. The ECO's
sign-off runs the bench from the root, so every run there needs
``+cases=build/eco/pen_seen/src/tests/cases``. With the released cases the
patched design passes every run, but no run then checks the flag.
