Hold buffers at 1.0 GHz
=======================

At the core clock of 1.000 ns the layout flow of release 1.3 (run ``P0``)
ended with 1,162 hold buffers, against 683 in release 1.2 and a release 1.4
target of at most 1,000. Repair added 249 of them after the clock tree and
976 at global routing, where only 27 ends failed hold. The runs below find
where the buffers go and why, and change the flow step by step. Each run
``H<N>`` was taken from synthesis of the same RTL through global routing in
``flow``, with 4 threads, and ``H3`` on to the final layout and sign-off.
Hold buffers are the cells named ``hold<N>``, traced to the pin at the end of
their chain. Slacks are the flow's own at global routing, setup at SS and
hold at FF.

Causes
------

Traced from the final netlist of ``P0``, the hold buffers end at these pins:

.. list-table::
   :header-rows: 1

   * - End
     - Hold buffers
     - Launched by
   * - ``u_pass_through/west_stage`` D
     - 356
     - ``pt_in`` through its HB3 port buffer
   * - ``u_pass/weight`` D
     - 288
     - the scanner's ``word_out`` (``word_6``, 158) and the unit's previous
       stage (``weight_field``, ``defect_field``, ``ta_6``, ``dropout_6``)
   * - ``u_input/beat_data`` D
     - 126
     - ``s_axis_tdata`` through a port buffer and one gate
   * - scan inputs
     - 126
     - the previous flop of the chain
   * - ``u_register_port/u_front`` D
     - 102
     - ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` through their port buffers
   * - ``u_pass/scanner`` D
     - 86
     - the scanner's previous stage (``word_3`` to ``word_4``, ``word_4``
       to ``word_out``)
   * - others
     - 78
     - detector and quality registers, a few ports

None ends at an SRAM. The same flow on the current RTL (``H0``, with the
west-stage fix below) gave 233 hold buffers after the tree and 532 at global
routing, 685 in all; the groups are the same, in other shares.

Most of them pad ends that met hold. Before the repair at global routing in
``H0``, 30 ends missed the margin of 3 ps, all of them register-port inputs,
yet 486 hold buffers were added: 60 at ends under 3 ps, 49 at ends of 3 to
6 ps, 124 of 6 to 10 ps, 204 of 10 to 20 ps and 49 at ends that met by 20 ps
or more. With a margin of 3 ps the repair keeps slack in hand at every end
that it finds narrow, and it finds narrow those whose launch and capture
clock paths part near the root. Of the ends with 3 to 25 ps of slack it
padded 307 of the 630 with less than 8 ps of reconvergence credit and 30 of
the 4,614 with more. A repair of the failing ends alone, on the same
database, added 30 hold buffers.

The groups differ in why their ends are narrow:

* Port inputs (``pt_in``, ``cfg_*``, ``s_axis_tdata``). The hold budget is
  0 ps from the mean clock arrival, taken at one reference register. The
  reference's clock path and the capture register's share nothing, so the
  5% derates take about 10% of the insertion, 10 ps at FF, on top of 6 ps
  of hold time and 8 ps of uncertainty. A port buffer and a wire carry 25 to
  35 ps. In ``H0`` the register port's capture registers were clocked 15.5
  ps late at FF and 27.8 ps at SS, so 19 of their ends failed, by up to
  4.8 ps. The ``s_axis`` reference register was chosen before the tree was
  edited and arrived 12.4 ps before the mean early at FF, while
  ``beat_data`` arrived 11 ps after it late; 56 ends failed after the tree,
  by up to 13.4 ps. Timed on the tree of ``P0`` with the constraints read
  again, the fabric reference arrived 18 ps before the mean early at FF, and
  176 ``pt_in`` ends had under 10 ps.
* Consecutive pipeline stages behind different clock gates (``weight``,
  ``scanner``). The data passes through one multiplexer, the launching
  branch came 11 to 14 ps early and the capturing one 9 to 10 ps late with
  derates, and the two gates hung on trunk nets that part at the root, with
  5.5 ps of reconvergence credit. The ends met by 13 to 20 ps and were
  padded in hand.
* Scan inputs, where a chain passes between branches or starts at
  ``scan_in``.
* SRAMs. Their clocks lead the registers' mean by 35 to 60 ps at SS. Read
  data had 133 ps or more of hold slack at FF, so the lead costs nothing at
  the capture registers. The inputs had 6 to 49 ps in ``H0``; the
  global-route estimate of ``P0`` had 1.1 ps at the defect map.

The west stage's leaves were moved one level up in every run that kept that
step. One leaf of ``H0``'s tree had no driving cell on its input net, and the
move stopped the flow at the tree, which the first change mends.

Changes
-------

Each change is one commit, judged on the run after it against the run
before.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - After the tree
     - At global routing
     - Global-route netlist
     - Setup at SS
     - Hold at FF
   * - ``P0``
     - release 1.3 flow at 1.000 ns
     - 249
     - 976
     - 1,162 (final)
     - +26.3 ps
     - +6.5 ps, +4.9 ps
   * - ``H0``
     - current RTL, west-stage leaf without a driver left alone
     - 233
     - 532
     - 685
     - +29.7 ps
     - +8.1 ps, +9.8 ps
   * - ``H1``
     - hold margin just under zero, 13 ps hold uncertainty in the layout's
       constraints
     - 258
     - 163
     - 345
     - +13.6 ps
     - +8.8 ps, +10.5 ps
   * - ``H2``
     - HB4 port buffers on ``pt_in`` and ``cfg_*``, HB3 on ``s_axis``
       data, user and last
     - 129
     - 83
     - 212
     - +25.3 ps
     - +8.0 ps, +9.5 ps
   * - ``H3``
     - SRAM clocks balanced, port-register branches set by measurement,
       pipeline gates on one net, constraints read after the edits
     - 219
     - 151
     - 369 (final)
     - +28.7 ps
     - +7.6 ps, +6.8 ps

Hold is given for ``core_clk`` and ``fabric_clk`` against sign-off's 8 ps of
uncertainty; from ``H1`` on the flow's own reports count against 13 ps and
show 5 ps less.

The margin and the guard (``H1``). The repair now pads failing ends alone,
and the guard of 5 ps over sign-off's uncertainty stands for sign-off's hold
goal of 3 ps and the 2 ps by which the worst ends moved between the
global-route estimate and the extracted layout of ``P0`` (between -1.5 and
+1.6 ps at its six worst ends). Hold buffers after global routing fell from
532 to 163. Setup at SS fell to +13.6 ps in this run and came back in the
next two.

Delay cells at the ports (``H2``). Each data input whose bit runs from the
port buffer into a register has a delay cell as port buffer, HB4 where the
fabric period leaves 1,000 ps or more of setup budget and HB3 on the sample
input. No cell is added. The ``pt_in`` and ``cfg_*`` hold buffers went to
none, those of ``s_axis_tdata`` from 74 to 42.

Clock branches by measurement (``H3``). Each SRAM gate is kept on the trunk
net within 40 um where the smaller of its input and read-data hold at FF is
largest; four of the seven moved, and the smallest input hold at FF went
from 7.8 to 26.6 ps. The branches of port registers are moved and sized
towards the mean by measured arrival, which replaces the fixed move of the
west stage's leaves; the six east-stage leaves became BUFx8 and came about
3 ps nearer, and the gate of the decision output an ICGx2. Six pairs of
pipeline gates were put on one net. The
constraints are read after these edits, so the port budgets count from a
reference register at the mean of the tree that is timed, as sign-off
chooses it. This costs 157 hold buffers against ``H2``: the pass-through
takes 173 again, against none in ``H2``, whose reference register was chosen
before its west stage was moved. After global routing the fabric registers
spread over 13 ps at SS against 37 ps in ``H2`` and 44 ps in ``H0``, where
the register port's capture registers were 27.8 ps late at SS, near
sign-off's window of 30 ps.

Final layout
------------

``H3`` was taken on to the final layout (``make final``, 0 routing
violations) and through sign-off's timing groups with extracted parasitics
(``signoff run ... --only slack,electrical,clocks``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 269 s
   PASS  slack        36 of 36 items passed, 270 s
   PASS  clocks       16 of 16 items passed, 876 s
   figures: period_ns=1 setup_slack_ns=0.041338 hold_slack_ns=0.006318

.. list-table::
   :header-rows: 1

   * - Figure
     - ``P0``
     - ``H3``
   * - Hold buffers in the final netlist
     - 1,162
     - 369
   * - of them at ``pt_in``, ``u_pass/weight``, ``s_axis_tdata``, ``cfg_*``,
       ``u_pass/scanner``, scan inputs
     - 356, 288, 126, 102, 86, 126
     - 173, 47, 34, 0, 50, 51
   * - Setup at SS, functional and shift mode
     - +46.4 ps, +810.6 ps
     - +41.3 ps, +804.8 ps
   * - Hold at FF, both modes
     - +6.9 ps
     - +6.3 ps
   * - Registers at ports from the mean, largest
     - not recorded
     - 13.7 ps

The worst hold at FF is at the west stage (``west_stage[281]``, +6.3 ps), the
worst setup at SS in a defect scanner (``scanner[2]``, ``current`` to
``envelope_part``).

Not checked
-----------

Only the timing groups of sign-off ran; the power table, the breakdowns and
the other checks were not run on ``H3``, so the power that the 793 fewer
hold buffers save is not measured. ``H2`` was not taken to sign-off, so
whether its reference register would have passed there is not known. Each
change was judged on one run, and runs of the same flow differ by tens of
hold buffers and a few ps of setup with the tree. Attempts at the margin of
3 ps that moved the west stage or every clock gate towards the mean gave 794
to 928 hold buffers at global routing and were not kept. The SRAM slacks
rest on the SRAM's typical-only timing view and are estimates.
