=========================
Hampi-CPD specification
=========================

Hampi-CPD finds OFDM symbol timing and the fractional carrier offset in a stored snapshot of two receive antennas, decimated to 7.68 Msps. The capture buffer replays the snapshot at one sample per core cycle. We correlate every sample with the sample one useful symbol earlier, sum the products over the cyclic prefix, and accumulate the magnitude of that sum into 3,840 lag bins that span 0.5 ms. After 1 to 40 periods the bin with the largest sum gives the symbol timing. A second replay sums the complex correlation at that bin, and its angle gives the carrier offset as a fraction of the subcarrier spacing.

The block is one flat macro clocked at 983.04 MHz (``clk``) with an AXI4-Lite register port on ``aclk`` at 491.52 MHz. Ports and registers are listed in the interface description (Hampi-CPD interface). This document fixes the arithmetic, the sequence of a search, the resets, and the physical plan.

Hypotheses
==========

A hypothesis is one numerology, with its useful symbol length ``L`` and its cyclic prefix ``W`` in samples at 7.68 Msps. The top parameter ``N_HYP`` sets how many are built, 2 or 3. We build three. The 2048x39 macros must stand upright, so the core is at least 171 um tall, and only the larger design fills such a core at 54% utilization with its long side east-west (see Floorplan). The third hypothesis adds one 128x64, two 2048x39 and about 13,000 cells.

The size given with the targets, about 48,000 cells and six SRAMs as placed, was estimated for ``N_HYP`` = 2, with two 2048x39 and four 128x64 macros. At ``N_HYP`` = 3 the planned size is about 62,000 placed cells and nine macros. We derived it from the synthesis of both sizes (run synth-cell-count):

.. list-table::
   :header-rows: 1

   * - step
     - ``N_HYP`` = 2
     - ``N_HYP`` = 3
   * - standard cells after synthesis
     - 51,864
     - 64,655
   * - synthesis buffers, removed before placement
     - 3,406
     - 4,117
   * - cells at detailed placement, with port buffers and tie cells, taps aside
     - about 50,500 (estimate)
     - 62,257
   * - planned placed size
     - about 48,000 (targets)
     - about 62,000

The clock tree and hold repair come on top, about 2,500 and 700 cells on the routed design (run route-4: 61,629 placed, 64,149 after the clock tree, 64,877 routed). The ceiling of 96,000 cells is unchanged.

.. list-table::
   :header-rows: 1

   * - index
     - numerology
     - L
     - W
     - sum width
     - magnitude shift ``s``
   * - 0
     - 15 kHz, normal CP
     - 512
     - 36
     - 23
     - 11
   * - 1
     - 30 kHz, normal CP
     - 256
     - 18
     - 22
     - 11
   * - 2
     - 15 kHz, extended CP (``N_HYP`` = 3 only)
     - 512
     - 128
     - 24
     - 13

All three numerologies repeat their CP pattern every 3,840 samples (0.5 ms), including the long first CP of the normal-CP slots. A period is therefore 3,840 samples, and bin ``b`` (0 to 3,839) is a lag within it.

The fill ``F`` is the largest ``L + W`` that is built: 548 with ``N_HYP`` = 2 and 640 with ``N_HYP`` = 3. It does not depend on which hypotheses are enabled.

Search
======

A search is started by a START write and runs two passes over the same snapshot. Each pass is ``F + 3840 P`` samples long, where ``P`` is the pass length in periods (1 to 40). We number the samples of a pass ``n = 0, 1, ...`` from its pass-start sample. Samples ``n < F`` only fill the delay line and the sums. Sample ``n >= F`` lies in period ``p = (n - F) div 3840`` at bin ``b = (n - F) mod 3840``.

Pass 1 accumulates the magnitude of every window into its bin and takes the peak bin of each hypothesis. Pass 2 accumulates the complex window sum at that peak bin over all periods. The angle of that sum is the offset result.

Normal sequence
---------------

#. START copies the pass length ``P`` and the enabled hypotheses into the core. Register writes after START do not change the search.
#. The core asserts ``st_ready`` with ``st_pass`` = 0. The capture buffer then sends the pass, starting with a sample that has ``smp_start`` set.
#. ``st_ready`` falls. The pass runs for ``F + 3840 P`` samples with ``smp_valid`` high in every cycle.
#. The core drains its pipeline, fixes the peak bins, and asserts ``st_ready`` with ``st_pass`` = 1.
#. The second pass runs like the first.
#. The core drains its pipeline, normalizes each complex sum and runs it through the CORDIC for the angle.
#. The results are copied to the registers, DONE is set, and ``irq`` rises if enabled.

``st_busy`` is high from the cycle after the core takes START until the results are handed over, or until an error or a reset ends the search.

Search time
-----------

The search time is counted in ``clk`` edges, from the edge that takes the pass-start sample of pass 1 to the edge on which ``irq`` rises. A sample belongs to the edge that takes it in. The specification's limit is under 33,000 cycles for ``P`` = 4 and both normal-CP hypotheses. At ``N_HYP`` = 3 and ``P`` = 4 the passes take 32,000 cycles, so the drains, the angle step and the hand-over must take under 1,000 cycles together.

The core's latencies are fixed. With a source that starts each pass in the first cycle that ``st_ready`` allows:

- ``st_ready`` rises for pass 2 exactly D1 = 25 edges after the edge that takes the last sample of pass 1.
- ``irq`` rises, with DONE enabled in IRQ_EN, exactly D2 = 30 edges after the edge that takes the last sample of pass 2. It always rises on a ``clk`` edge that is also an ``aclk`` edge.
- A search therefore takes ``2 (F + 3840 P) + D1 + D2 - 1`` edges, which is 32,054 at ``P`` = 4.

A source that starts a pass later moves the hand-over to the other ``aclk`` phase, so D2 can then be one edge shorter.

The other fixed latencies that a capture buffer or a driver sees:

.. list-table::
   :header-rows: 1

   * - event
     - response
   * - START takes effect on an ``aclk`` edge
     - ``st_busy`` and ``st_ready`` rise on the first ``clk`` edge after it
   * - a sample with a gap or a second pass-start
     - ``st_busy`` falls on the next ``clk`` edge, and the error bit is set on the first ``aclk`` edge after that
   * - the end of a search with results
     - ``st_busy`` falls one or two ``clk`` edges before the ``aclk`` edge that loads the results, sets DONE and clears BUSY
   * - ``rst_n`` low during a search
     - LOST is set and BUSY is cleared on the second ``aclk`` edge that samples ``rst_n`` low
   * - ``aresetn`` low during a search
     - ``st_*`` fall on the first ``aclk`` edge that samples ``aresetn`` low, with ``aresetn`` inside its input budget of 400 ps after an ``aclk`` edge

Sample stream
-------------

A pass begins in the first cycle in which ``smp_valid`` and ``smp_start`` are both high while ``st_ready`` is high. The stream has no back-pressure.

- A cycle with ``smp_valid`` low inside a pass is a gap. It ends the search with GAP_ERROR.
- ``smp_start`` high on any later sample of the pass ends the search with START_ERROR. ``smp_start`` with ``smp_valid`` low inside a pass counts as a gap.
- Samples while the core is not in a pass, and the cycles after the last sample of a pass, are ignored.
- An error ends the search at once. The results registers keep the previous search's values, and DONE is not set.

Arithmetic
==========

Every narrowing rounds half up, that is ``round(v / 2^k) = (v + 2^(k-1)) >>> k`` with an arithmetic shift. Every accumulator saturates. Angles are phases, so the angle register and the final angle wrap modulo one turn.

Input
-----

Each sample carries two antennas. Antenna ``a`` is ``x_a[n] = I + jQ`` with 12-bit two's complement parts.

Correlation
-----------

For hypothesis ``h`` with lag ``L`` and each antenna:

- ``pI = I[n] I[n-L] + Q[n] Q[n-L]`` and ``pQ = Q[n] I[n-L] - I[n] Q[n-L]``, which is ``x[n] conj(x[n-L])`` (25-bit signed).
- Each part is rounded to 16 bits, ``r = (p + 256) >>> 9``, which lies in -16,384 to 16,384.
- ``c_h[n] = r_0 + r_1`` over the two antennas, 17-bit signed.
- ``c_h[n] = 0`` for ``n < L``. This keeps the previous pass and the unwritten delay line out of the sums.

Hypothesis 2 uses the products of hypothesis 0, since both have ``L`` = 512.

Moving sum
----------

``S_h[n] = c_h[n] + c_h[n-1] + ... + c_h[n-W+1]``, with ``c_h[k] = 0`` for ``k < L``. The RTL keeps a running sum ``S_h[n] = S_h[n-1] + (c_h[n] - c_h[n-W])`` that is cleared at the pass start and held clear while ``n < L``. The difference is formed one stage ahead, so the loop holds one two-operand add per part.

The sum width is ``17 + ceil(log2 W)`` bits, and ``|S| <= 32768 W`` cannot overflow it. The running sum is exact and needs no saturation.

Magnitude (pass 1)
------------------

The CORDIC takes ``S_h[n]`` sign-extended to 24 bits and works on 28-bit ``x`` and ``y`` with two guard bits.

#. Pre-rotation. If ``S_I < 0``: ``x = -4 S_I``, ``y = -4 S_Q``, ``z = 32768``. Otherwise ``x = 4 S_I``, ``y = 4 S_Q``, ``z = 0``.
#. Iterations ``i = 0`` to 13. If ``y >= 0``: ``x' = x + (y >>> i)``, ``y' = y - (x >>> i)``, ``z' = z + A_i``. Otherwise ``x' = x - (y >>> i)``, ``y' = y + (x >>> i)``, ``z' = z - A_i``.
#. ``z`` is a 16-bit angle in units of 2^-16 turn and wraps.

``A_i = round(atan(2^-i) 2^16 / 2 pi)``: 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1.

The magnitude is ``m_h[n] = (x + 2^(s-1)) >> s`` with the shift ``s`` of the hypotheses table. It carries the CORDIC gain of 1.6468. The largest legal input gives 5,366 for hypothesis 0 and 4,770 for hypothesis 2, so ``m`` always fits 13 bits unsigned and needs no saturation.

Lag accumulation (pass 1)
-------------------------

For every sample ``n >= F`` and every enabled hypothesis:

``B_h[b] = sat19((p == 0 ? 0 : B_h[b]) + m_h[n])``

``sat19`` limits the sum to 524,287. Forty periods reach at most 40 x 8,191 = 327,640, so the saturation cannot be reached in legal use. It stays in the design as required, and the coverage and mutant results list it with this reason.

Peak (pass 1)
-------------

Over the last period ``p = P - 1``, in bin order, the core keeps the largest ``B_h[b]`` after its update and its bin. A later bin replaces the held one only if its sum is strictly larger, so the lowest bin wins a tie. The results are PEAK_BIN and PEAK_VALUE.

Offset sum (pass 2)
-------------------

For every sample ``n >= F`` whose bin is the peak bin of hypothesis ``h``:

``T_h = sat30(T_h + S_h[n])`` for each part, where ``T_h`` is cleared at the start of pass 2 and ``sat30`` limits each part to -2^29 .. 2^29 - 1. The saturation cannot be reached in legal use (40 x 2^23 < 2^29).

Angle
-----

``T_h`` is normalized to the CORDIC input. ``k`` is the smallest value in 0 to 7 for which ``T_I >>> k`` and ``T_Q >>> k`` both lie in -2^22 .. 2^22 - 1. Each part is then rounded, ``(T + 2^(k-1)) >>> k`` for ``k > 0``, and fed to the same CORDIC.

A zero sum takes the ``y >= 0`` branch in every iteration, so its angle is the sum of all ``A_i`` (ANGLE 0x470). The rounding after normalization can give exactly 2^22, which still fits the 24-bit input.

The angle is ``ANGLE = ((z + 8) >> 4) mod 4096``, a 12-bit two's complement fraction of one turn. For the lag ``L`` of each hypothesis the correlation turns by ``2 pi e`` for an offset of ``e`` subcarrier spacings, so ANGLE is ``e`` in units of 1/4096 of the hypothesis's own spacing, in -0.5 to 0.5.

Disabled hypotheses
-------------------

A hypothesis that is not enabled at START has its units' clocks stopped for the search. Its result registers read zero after the search, with VALID low.

Resets and clocks
=================

``aclk`` is ``clk`` divided by two at the chip top, and its rising edges coincide with every second rising edge of ``clk``. Both clocks are timed together and nothing is synchronized between them. Each side sees the other's events as toggles that it compares with its own copy.

- START: ``hcpd_regs`` flips a start toggle and holds the copied configuration until the search ends. The core starts when the toggle differs from its own copy.
- Done: the core flips a done toggle with the status and results held. ``hcpd_regs`` copies them when the toggle differs from its copy.
- Each reset is also flopped into the other domain. While either reset is low, every toggle and copy is cleared in both domains, so a reset of one domain alone never creates an event.
- The toggles, their copies and the flopped resets sit on ungated clocks. A unit's clock gate can then never keep a crossing flop from its reset.

Both resets are synchronous and active low. Every clock gate is forced open while its domain's reset is low, so a reset reaches the flops behind an idle gate. The gate's latch adds one cycle.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_n`` alone
     - The search stops and ``st_*`` fall. The registers stay readable. If a search was running, LOST is set and ``irq`` rises if enabled. A START is refused with SLVERR if ``rst_n`` is low at the ``clk`` edge on which the write takes effect or at either of the two ``clk`` edges before it.
   * - ``aresetn`` alone
     - The registers and ``irq`` are cleared and no AXI channel accepts a transfer. A search in progress is aborted with no done event.
   * - both
     - Both domains return to their reset state.

Minimum lengths. ``rst_n`` must be low for at least 4 ``clk`` cycles. This covers one cycle for the clock gate latch and one for the deepest reset flop, and makes sure that two ``aclk`` edges see it, the first to flop it and the second to clear the crossing on the ``aclk`` side. ``aresetn`` must be low for at least 2 ``aclk`` cycles (4 ``clk`` cycles) for the same reasons in the other direction. The datapath pipelines have no reset. They are flushed by the pass-start clear and by forcing the products to zero, so the reset length does not depend on their depth.

Units
=====

One module a file. Each unit has its own clock gate ``hcpd_clock_gate`` (ICGx1 with its test enable on ``scan_en``).

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - storage
   * - ``hcpd_ingress``
     - input flops, pass start, gap and restart detection, sample count
     - flops
   * - ``hcpd_delay_line``
     - four 128-sample stages in a chain, taps at 256 and 512
     - 4 fakeregfile_128x64
   * - ``hcpd_correlator``
     - four complex multipliers over two stages, rounding, antenna sum
     - flops
   * - ``hcpd_moving_sum``
     - running sums, products to subtract (hypothesis 2 in a fifth fakeregfile_128x64)
     - flops, 1 fakeregfile_128x64
   * - ``hcpd_cordic``
     - one per hypothesis, one iteration per stage, magnitude and angle
     - flops
   * - ``hcpd_lag_accum``
     - read-modify-write of the bin sums, banked even and odd
     - 2 fakeram7_2048x39 per two hypotheses
   * - ``hcpd_peak``
     - running maximum over the last period
     - flops
   * - ``hcpd_offset_accum``
     - complex sum at the peak bin, normalization
     - flops
   * - ``hcpd_sequencer``
     - idle, pass 1, pass 2, angle, done; ``st_*``
     - flops
   * - ``hcpd_regs``
     - AXI4-Lite slave, registers, crossing, ``irq``
     - flops

Memories
--------

A delay stage writes sample ``n`` at address ``n mod 128`` and reads address ``(n + 1) mod 128`` in the same cycle. The read data appears one cycle later, so each stage delays by exactly 128 samples when no flop stands between stages. Bits 63:48 are written as zero.

The bin sums of hypotheses 0 and 1 share one 39-bit word (bits 18:0 and 37:19, bit 38 zero), and hypothesis 2 has a pair of its own (bits 18:0). Bin ``b`` lives in bank ``b mod 2`` at address ``b >> 1``. Sample ``n`` reads its bin from one bank and writes the sum back three cycles later, when that bank is idle because the other bank is being read.

The shipped simulation models of both macros are unusable (the 128x64 has other ports and the 2048x39 ORs each write into the old word). We use our own models with plain writes, registered read data, X on a read that is not enabled, and X on a read of the address being written. Both macros have typical-only timing views, so their arcs get a 10% derate and every figure that rests on them is an estimate.

RTL freeze
==========

The RTL is frozen as of the first full sign-off run on the routed design (run signoff-route-3 in the run records). The fourteen modules in ``rtl/`` and the parameter ``N_HYP`` = 3 are fixed, and with them the netlist, the outline and the floorplan below: a die of 256.068 x 174.96 um and a core of 251.748 x 170.64 um at a starting utilization of 54%. The runs that led to the freeze called for no further RTL change: the sign-off command's function, logic, timing and layout checks pass on the frozen RTL and its routed layout.

A later RTL change needs a reason from a report, a review finding or a failing test, named in its commit and in the run records, and it reopens the outline, the floorplan and every check downstream of synthesis.

Floorplan
=========

The block is one flat macro with its long side east-west. Samples enter on the west edge and flow east through the delay line, the correlators, the moving sums and the CORDICs to the bin-sum banks at the east edge. The figures below are for the synthesis of the frozen RTL at ``N_HYP`` = 3 (see RTL freeze). The outline below was derived once, from the synthesis of the frozen RTL, and the floorplan script holds it as fixed numbers. A change to synthesis therefore leaves the die, the pins and the grid in place, and the floorplan stage reports the utilization that results.

Outline
-------

The macros must stand upright (R0, MY, MX or R180), since the gate and fin direction of the process is fixed. The 2048x39 macros are 166.6 um tall, and with a 2 um halo above and below they need 170.6 um. The core is therefore 632 rows of 0.27 um, which is 170.64 um.

The width follows from the starting utilization of 54%, counted as cells, taps and macros over the core. Taps and end caps take about 0.4% of the core, and the synthesized cells and the macros fill the other 53.6%.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesized cells (LEF area)
     - 8,070 um2
   * - macros, 4 x 3,387.0 + 5 x 280.9
     - 14,952 um2
   * - core area, (8,070 + 14,952) / 0.536
     - 42,952 um2
   * - core, width x height
     - 251.748 x 170.64 um
   * - aspect ratio
     - 1.48
   * - margin between die and core, each side
     - 2.16 um (8 rows)
   * - die
     - 256.068 x 174.96 um

The width is rounded up to the 54 nm site. The figures are from the synthesis of the frozen RTL (log of the floorplan stage: cells 8,070.0 um2, macros 14,952.4 um2, 53.6% of the core before taps). The die area is 44,801.7 um2. The targets ask for an outline of about 1.6:1, which we read as a core aspect within 5% of 1.6, that is 1.52:1 to 1.68:1 (a core 259.4 to 286.7 um wide at 170.64 um). The frozen core is 1.48:1 and misses it, because an upright 2048x39 fixes the height and 1.6:1 would need a core 273 um wide at 50% utilization. We keep the 54% and carry the miss as the pending row ``outline_aspect``, which the floorplan check reports as open.

Macros
------

The floorplan script places each macro, found by its master name and the unit that holds it, with a 2 um halo. Its origin is a multiple of 48 nm in y, so that its M4 pins lie on the M4 tracks, and a multiple of the 54 nm site in x.

- The four 2048x39 macros of ``hcpd_lag_accum`` form two pairs, hypotheses 0 and 1 (``u_pair_*``) and hypothesis 2 (``g_extended.u_extended_*``). The even bank of a pair is mirrored (MY) and the odd bank is not, so that both pin edges face a 12 um channel between them. The halos leave 8 um of rows in each channel for the read-modify-write flops and the saturating adders. The pairs stand back to back, and the odd bank of the hypothesis 2 pair is flush with the east core edge. The pair with more connected pins (hypotheses 0 and 1) is the one nearer the logic.
- The band of banks is 4 x 20.33 + 2 x 12 = 105.3 um wide and is centred in y, 2.0 um from the south and north core edges, so that no row remains above or below it.
- The five 128x64 macros stand in one column flush with the west core edge, mirrored (MY) so that their pins face east toward the correlators. The four delay-line stages come first from the south, in stage order, so that each stage's read data runs a short way along the pin edge to the next stage's write data. The store of the hypothesis 2 moving sum is at the north end. The macros are 0.48 um apart, and the column is 169.92 um tall.
- The logic region between the column and the band is 139.5 um wide. It holds the ingress, the correlators, the moving sums, the CORDICs, the peak and offset units, the sequencer and the register block.

Rows in the channels are 8 um long. The end caps of this kit are tap cells. Each row piece therefore has a tap at both ends, and no cell in a channel is more than 4 um from one. The placer leaves the channels far from full, and their mouths need no placement blockage.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - west
     - ``smp_valid``, ``smp_start``, ``smp_data``, ``st_ready``, ``st_pass``, ``st_busy``
     - M4
   * - north
     - ``clk`` and ``aclk`` at the middle, then ``rst_n``, ``aresetn``, ``axi_*`` and ``irq`` west of the bank band
     - M5
   * - south
     - ``scan_en``, then ``scan_in[k]`` and ``scan_out[k]`` in chain order, west of the bank band
     - M5

Signals use M2 to M7. M8 and M9 are left empty for the grid of the top level.

Power grid
----------

- M1 and M2 carry the row rails, 18 nm wide at a 0.54 um pitch.
- M5 straps run north-south (0.12 um wide, 5.4 um pitch) and M6 straps east-west (0.288 um wide, 5.4 um pitch).
- M7 straps (0.544 um wide, 10.8 um pitch) run north-south over the whole core. They are the VDD and VSS pins of the block.
- The supply stripes of the macros run east-west on M4. Extra M5 straps at a 2.7 um pitch over each macro reach them by V4 and the M6 straps of the core by V5.
- The M6 to M7 vias use a cut pitch of 78 nm. By default pdngen puts the cuts 34 nm apart, and the V6 spacing rule asks for 45 nm.

``check_power_grid`` must pass on VDD and VSS after the grid is built and after detailed placement.

Scan
----

All flops become SDFH scan flops after the floorplan. After global placement they are stitched by location into seven chains on ``clk``, gated branches included, and one chain on ``aclk`` (``scan_in[7]`` and ``scan_out[7]``). No chain crosses a clock, and none needs a lockup latch. The ``clk`` flops are split into seven strips of equal count from west to east, and each chain runs up one half of its strip and down the other. A chain never ends on a flop that takes data from the other clock. SDFH has only a QN output, and each flop inverts the shifted bit. The flow writes the length of each chain, which is also its number of inversions, to ``scan_chains.txt`` in the build folder.

Constraints
-----------

The constraints are in ps and fF. ``constraints/func.sdc`` covers functional operation and ``constraints/scan_shift.sdc`` the shift at 100 MHz. Both are read before the clock tree with ideal clocks, and again after it with ``::clock_tree_built`` set to 1, when the clocks are propagated and the port budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (ps)
     - output delay (ps)
   * - ``smp_*``
     - ``clk``
     - 0 to 400
     -
   * - ``st_*``
     - ``clk``
     -
     - 0 to 450
   * - ``axi_*``
     - ``aclk``
     - 0 to 1,100
     - 0 to 1,100
   * - ``irq``
     - ``aclk``
     -
     - 0 to 1,000
   * - ``rst_n``
     - ``clk``
     - 0 to 400
     -
   * - ``aresetn``
     - ``aclk``
     - 0 to 400
     -
   * - ``scan_in[6:0]``, ``scan_out[6:0]`` (functional)
     - ``clk``
     - 0 to 400
     - 0 to 450
   * - ``scan_in[7]``, ``scan_out[7]`` (functional)
     - ``aclk``
     - 0 to 400
     - 0 to 450
   * - ``scan_in``, ``scan_out`` (shift)
     - clock of the chain
     - 0 to 2,500
     - 0 to 2,500
   * - ``scan_en`` (shift)
     - ``clk``
     - 0 to 2,500
     -

- Both resets come from the top's reset synchronizers on their own clocks. They get the 400 ps of the sample port, which also holds if a reset is flopped in the other domain at the next ``clk`` edge.
- In functional mode ``scan_en`` is held at 0 by case analysis and the scan ports get ordinary budgets on the clock of their chain. In shift mode the functional ports keep their functional budgets.
- In shift mode ``scan_en`` is timed as an input on ``clk``. The tester switches it between the last shift edge and the capture edge, with the quarter period that a scan input has (2,500 ps of 10,000). Its tree reaches every scan flop's SE and every clock gate's test enable, so the change to capture and back is checked for setup and hold at SS and FF. Its paths into ``aclk`` flops are timed as well, since both clocks shift on aligned edges.
- All inputs are driven by a ``BUFx2_ASAP7_75t_L``. The capture buffer and the AXI fabric drive the block from a flop or a small buffer at its boundary, and the smallest ordinary buffer of the kit is the weaker of the two.
- All outputs drive 4 fF, about the 0.5 fF input of a port buffer in the neighbouring block and 20 um of wire, since the neighbours abut.

The flow itself leaves ``scan_en`` free, so that repair buffers its net and the shift paths are repaired with the rest. It gives ``scan_en`` the hold budget of shift mode.

Every input port must keep at least 10 ps of hold slack at FF in both modes on extracted parasitics, so that the block does not hand its thinnest margin to the top. From global route on, the flow takes the minimum delay of every input, ``scan_en`` included, 10 ps early and repairs hold with its margin of 12 ps on top. The flow loads SS and FF in one session, while the sign-off timing loads one corner a session and picks the reference register for the port budgets at that corner. The flow therefore picks its reference at FF, where hold is repaired. Its wire capacitance at FF is half the platform's figure, which is what the extraction of the routed block gives for the short nets of hold paths (run route-4 in the run records).

The SDC sets no transition limit, on clock paths or elsewhere. The kit's Liberty limit of 320 ps holds at every pin, clock pins included, and the sign-off command's electrical check reads it at each corner and mode, so the project has no slew script of its own.

Threshold plan
==============

Synthesis maps to LVT cells and the later stages bar SLVT, so the routed design of release 1.0.1 is 96% LVT (62,433 of its 64,877 cells, with 2,443 RVT and one SLVT). The targets cap SLVT at 28% of cells for the handset's standby budget, and standby leakage is budgeted at SS and 100 C, where an LVT cell leaks about 6.4 times its RVT twin. Release 1.1 therefore swaps logic cells to their RVT twins on the routed database, as an ECO, where timing allows. The RVT cells have the footprint, pins and metal of their LVT twins, so no cell moves and no wire changes, and the GDS streams the RVT layouts.

The swap is a script on the final database of release 1.0.1 (``flow/vt_swap.tcl``), which ``make`` still rebuilds unchanged. It writes its database, netlist, SPEF and GDS into a build folder of its own, and it has its own sign-off configuration with the same limits and a ``[frozen]`` table naming the start. Cells are swapped in batches by their worst setup slack at SS on the extracted parasitics, from 330 ps down to 30 ps, because an RVT cell is about a third slower at SS. After each batch the script times both corners again and takes back the swaps on any path that breaks a floor:

.. list-table::
   :header-rows: 1

   * - floor
     - value
     - margin over the sign-off bar
   * - setup at SS, both modes
     - +25 ps
     - 5 ps over the target of +20 ps, for the extraction of the sign-off run
   * - hold at FF, both modes
     - +10.1 ps, or 12 ps where the start had more
     - the start's worst, since the swaps only slow data paths
   * - slew at SS and FF
     - 300 ps, or no worse than the start's
     - 20 ps under the Liberty limit of 320 ps
   * - capacitance
     - 10% of the limit left
     -

Functional mode comes first. Shift mode is then timed on top, which times the ``scan_en`` tree, and its cells are swapped by the same batches with the slew floor in force. An RVT buffer drives a slower edge (the BUFx4f gives 334 ps at SS where its LVT twin gives 273 ps at the same load), so without that floor the tree with the most slack would break the slew limit first.

These cells stay LVT:

- clock tree buffers and inverters, padding buffers included, since they set insertion delay and skew;
- clock gates, which are stages of the tree and carry gating checks;
- port buffers, which carry the port budgets and the drive that the hand-off views assume;
- tie cells, which have no timing and next to no leakage;
- taps, decap and filler, which have no timing, and the macros, which have no threshold flavour.

Release 1.1 must keep setup of at least +20 ps at SS and hold of at least +10 ps at FF, inputs included, in both modes, and power at TT no higher than release 1.0.1. Its standard-cell leakage at SS and 100 C must be at most half that of release 1.0.1, measured by ``checks/leakage.tcl`` on both databases in the same run.

Functional ECO
==============

Release 1.2 adds TOTAL_h, the sum of the bin sums of each hypothesis at the end of pass 1, so that software can form the peak-to-average ratio of the bins, which does not depend on the received level. The release sources stay as frozen, so that ``make`` still rebuilds releases 1.0.1 and 1.1. The RTL, model, case generator, cases, testbench and the text of this specification and of the interface description for 1.2 are patches in ``eco/total``, which ``make eco-src`` applies to a copy in ``build/hampi_cpd_total/src``. The patched specification gives the total's arithmetic, width and saturation (Total), and the patched interface description gives its register and rules.

The change is made on the routed database of release 1.1, as a script in stages (``make eco-total``):

#. The unchanged synthesis script synthesizes the patched copy.
#. ``eco/total/cones.py`` takes the fan-in cones of the new registers (the totals and their copies on ``aclk``) and of the changed ones (the read data flops) from that netlist. A cone stops at registers, macros and ports, and at the gates of units whose netlist the patch leaves as it was, which the database holds under the same names. It is tied to the database's nets by those names.
#. ``eco/total/eco_place.tcl`` copies the cones in, reconnects the read data flops and removes the gates that then drive nothing. New registers become scan flops on their unit's clock gate, on existing leaves of its tree, and are stitched into one link of a chain of their own clock next to them. A unit whose leaves all lie east of the new cells (each peak unit) spreads its new registers evenly over its leaves in bit order, and each register is placed towards the buffer of its leaf; other new registers join the nearest leaf with room. No leaf takes more than twice its sinks or 20. New cells are placed west of the bin-sum banks, beside the register unit, at the mean place of what they connect to, spread so that no 4 um square takes more than 60% of its free area, and legalized with every start cell locked, so that only new cells move. A start net whose driver lies east of the banks drives its new loads through a buffer beside the driver, and one that its new loads take over a slew or capacitance limit drives them through a buffer at their middle. Start nets whose pins changed are timed on estimated parasitics, not on their extraction, which knew nothing of the new loads. Setup and slew are repaired on new cells and new nets, and hold on new nets and then on any net, never by changing a start cell. The global router, started before the first change, routes every new and changed net at the end.
#. ``eco/total/eco_route.tcl`` routes the nets whose pins changed, and the untouched nets whose wiring lies over a new cell, which the router must open to reach the new pins. Every other net loses its guides, which keeps its wires as they are.
#. ``eco/total/eco_extract.tcl`` extracts the routed database in a session that writes no database, since extraction drops the router's patches from the database in memory. Each later routed database is extracted the same way.
#. ``eco/total/eco_fix.tcl`` mends the last misses on the routed database, in two passes that the route script routes again. The first, on the extraction of the route, gives a net over the slew floor a buffer beside its driver for its far loads, moves new registers over the clock slew floor to a nearer leaf of their gate, and repairs hold with the changed nets estimated. The second, on the extraction of the first, repairs hold on extracted parasitics.
#. ``eco/total/eco_finish.tcl`` times the last routed database on its extraction, swaps the new cells to RVT by the rules of the threshold plan, returns start cells on paths under the setup floor and drivers of nets over the slew floor to LVT, and writes the final views.

The ECO has its own sign-off configuration, whose ``[frozen]`` table names the database of release 1.1 and keeps ports, pins, pin order, outline, placement and clock tree, with only the removed gates and the added registers excepted. Release 1.2 must keep the timing targets of release 1.1 (setup +20 ps at SS, hold +10 ps at FF with inputs, clock insertion at most 350 ps and skew at most 80 ps) and standard-cell leakage at SS at most half that of release 1.0.1. The search time does not change.

Spare cells
===========

Once the base layers of release 1.2 are released, a fix to the block can change metal only, so release 1.3 adds spare gates and spare scan flops to the routed database of release 1.2. The function does not change. A later fix cuts a spare's inputs free from its tie net and wires it on M1 to M7.

Mix
---

We took the group from the cell types of the 1.2 patch (its copied cones and their repair) and of the control logic, where a fix is likeliest (register unit, sequencer, peak and offset units, and the crossing in the register unit). The counts are those of the start database, written by ``eco/spare/spare_plan.py``:

.. list-table::
   :header-rows: 1

   * - type
     - 1.2 patch
     - control units
   * - SDFH
     - 186
     - 923
   * - INV
     - 176
     - 912
   * - AO21
     - 182
     - 771
   * - BUF
     - 524
     - 321
   * - AND3
     - 184
     - 569
   * - AND2
     - 120
     - 612
   * - OA21
     - 124
     - 503
   * - NAND2
     - 99
     - 505
   * - OR3
     - 109
     - 434
   * - OA211
     - 68
     - 330
   * - NOR2
     - 74
     - 313
   * - XNOR2
     - 27
     - 272
   * - OAI21
     - 59
     - 210
   * - AOI21
     - 34
     - 206
   * - MAJ
     - 36
     - 201

Each group holds 13 gates and two tie cells:

- two INVx1, one NAND2x1 and one NOR2x1, which make any small function and are the commonest gates of both counts;
- AND2x2, AO21x1 and OA21x2, the commonest complex gates, so that a typical fix takes one cell where a NAND and NOR pair would take two;
- AOI21x1, OAI21x1 and AOI22x1, since a new enable is made by a spare flop that holds its value through an AOI or OAI, and AOI22 with an inverter makes a 2:1 multiplexer;
- XNOR2x2 and MAJx2, for a comparator bit or an adder bit (the library's full adder is not used by synthesis, which maps to MAJ and XNOR);
- BUFx2, for a repeater or a hold delay;
- one TIELOx1, which ties every input of the group's gates, so that freeing an input is a cut of one short wire, and one TIEHIx1 whose output is free.

AND3 and OR3 are left out because they are made from two spare gates. There is no spare clock gate. Using one would move registers off their leaf and add its delay to their insertion, and its test enable would not be on ``scan_en``, so a new enable is made as above instead.

Threshold
---------

A metal-only fix cannot change a cell's threshold, which is an implant layer. Spares are RVT, as the logic of release 1.1, for leakage. A group within 17 um (its lattice step) of a cell on a path within 25 ps of the setup floor at SS takes its second inverter, its NAND2 and its NOR2 in LVT, since a fix on such a path needs the faster gate. 59 of the 76 groups are of this kind, because the near-floor paths of the correlators and CORDICs cover most of the logic region. A spare flop takes the threshold of most registers on its leaf, so that a used one behaves as its neighbours (21 RVT, 3 LVT).

Size and spread
---------------

What matters to a fix is the distance from the logic it changes to the nearest spare of the type it needs. We use Manhattan distance between cell centres, since that is what the fix's wire costs. Groups sit on a diamond lattice over the logic region between the register-file column and the bank band (x 10.5 to 148.5 um), at every other point of a grid of 17.2 x 17.0 um, so that each covers a diamond of about 17 um around it. Where the register unit, sequencer and peak units lie (x 129 to 148.5 um, y 97 to 173 um) the points between are used too, which halves the distance there. Each channel beside the bin-sum banks, where the read-modify-write logic and the peak units lie, has a column of groups every 24 um. Each group takes the free rows nearest its point, in runs that fill and decap now hold, and the fill gives way under it. A group's 13 gates spread over up to 6 um of rows, so each type is measured from its own places, and a further group goes at the worst-served cell of the worst type until every type is within 19.5 um.

The coverage radius of a type is the largest distance from any start logic cell to the nearest spare of that type. It must be at most 20 um for every gate type, and the plan gives at most 19.5 um (BUF).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - groups
     - 76 (50 on the lattice, 5 between its points by the control units, 14 in the channels, 7 for cover)
   * - spare cells
     - 1,188 (988 gates, 24 flops, 176 ties), 1.78% of the 66,888 placed cells of release 1.2
   * - area
     - 114.0 um2, 1.3% of the cell area
   * - fill and decap given way
     - 591 cells

Spare flops
-----------

A flop that a metal-only fix uses must need no change to the clock tree or the scan chains, since neither can be rebuilt then. Every spare flop is therefore an SDFHx1 on an existing clock leaf now, with D tied low by a tie cell beside it and its QN driving only the next scan input. It is stitched into the chain after a register of its leaf, in the free rows within 4 um of the middle of that link, so that it is tested by the flush now and a later use changes only D and the loads of QN. The plan prefers no kind of link, so 16 of the 24 sit between two registers of their leaf, and 8 between a register of their leaf and one on another leaf of the same gate, as the link that they split did. Each lies at most 3.7 um from a register of its leaf. A used flop keeps the gating of its leaf. No leaf takes more than two, since in release 1.2 registers 10 um from their leaf's sinks reached 71.6 ps of clock slew at TT against 60 ps, and the frozen tree allows no new leaf buffer.

A spare flop serves only logic on its own clock and gate, so its radius is given for each, from the start cells that the registers of that gate drive, not counting the next register's scan input or the scan output buffers. It must be about 40 um at most. Leaves are taken one at a time, each the one that most reduces the radius from the flops' placed centres, until it is under 34 um with at least two flops, or until another flop no longer reduces it.

.. list-table::
   :header-rows: 1

   * - clock
     - gate
     - leaves
     - spare flops
     - loads
     - radius (um)
   * - ``aclk``
     - none (register side and crossing)
     - 8
     - 3
     - 220
     - 31.8
   * - ``aclk``
     - ``u_regs/u_results_gate``
     - 16
     - 2
     - 356
     - 33.2
   * - ``clk``
     - none (crossing)
     - 2
     - 1
     - 9
     - 3.2
   * - ``clk``
     - ``u_sequencer/u_clock_gate``
     - 8
     - 3
     - 138
     - 40.0
   * - ``clk``
     - peak unit of each hypothesis
     - 4 each
     - 4, 2, 3
     - 231, 226, 225
     - 30.1, 27.2, 31.3
   * - ``clk``
     - offset unit of each hypothesis
     - 16 each
     - 2 each
     - 533, 557, 553
     - 24.2, 20.5, 28.4

The sequencer's radius is set by one load (``u_sequencer/_366_``) 38 um west of the nearest register of that gate, so no spare flop on its leaves can come nearer.

The gates of the datapath units (correlators, moving sums, CORDICs, delay line, ingress and lag accumulation) get no spare flop, since a fix there is least likely and each leaf that takes one is routed again. A fix that needs a register on one of them has no spare for it.

Each spare flop adds one clock pin (0.48 fF) to its leaf. The clock power that the 24 flops add is taken from the sign-off run's report of each instance.

Protection
----------

Spare gates are dont_touch from the finish on, after the last repair, so that no later repair or fill takes them. They are not dont_touch before, since ``global_connect`` leaves a dont_touch cell off the supply nets. Spare flops are left free, since a dont_touch flop stops the tree and repair tools (ODB-0370), and a hold buffer ahead of a spare's scan input must stay possible. No spare output drives anything, except a flop's QN in its chain. Spares count as cells of the block in the size figures. ``make views`` writes the map of the spares (``views/hampi_cpd_spares.tsv``), with each spare's type, threshold, place and the net that a fix starts from: the clock leaf of a flop, the tie net of a gate, the output of a tie cell.

The ECO
-------

``make eco-spare`` builds release 1.3 from the routed database of release 1.2:

#. ``eco/spare/spare_dump.tcl`` writes the start's cells, clock leaves, scan links, register loads and the cells on near-floor paths, and ``eco/spare/spare_plan.py`` writes the plan above.
#. ``eco/spare/spare_place.tcl`` takes out the fill under the plan's cells, places the spares where the plan puts them, in their row's orientation, ties their inputs and stitches the flops in. No start cell moves. The nets that gained pins (tie nets, leaves, scan links and scan enables), and the untouched nets whose M1 or M2 wiring lies over a spare, lose their wires and are routed globally.
#. The route, extraction, fix and finish stages are those of release 1.2 (Functional ECO). The finish leaves the spares at the threshold of the plan and makes the spare gates dont_touch.

Release 1.3 must keep setup of at least +20 ps at SS and hold of at least +10 ps at FF, inputs included, clock insertion at most 350 ps and skew at most 80 ps at SS and FF, clock slew at most 60 ps at TT, and standard-cell leakage at SS at most half that of release 1.0.1. Start cells may change threshold on the same footprint and start nets may take hold buffers, each listed with its reason, since the margins over the floors are a few ps. The search time does not change.
