=========================
Hampi-CPD interface
=========================

Hampi-CPD has a sample port and status outputs on ``clk``, an AXI4-Lite slave and an interrupt on ``aclk``, and scan ports. This note gives what is seen at each port and register, and the outcome wherever two requests can meet on one register or resource.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 983.04 MHz
   * - ``aclk``
     - in
     - 1
     -
     - AXI4-Lite clock, ``clk`` divided by two, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset, synchronous, active low, at least 4 ``clk`` cycles
   * - ``aresetn``
     - in
     - 1
     - aclk
     - AXI reset, synchronous, active low, at least 2 ``aclk`` cycles
   * - ``smp_valid``
     - in
     - 1
     - clk
     - sample valid
   * - ``smp_start``
     - in
     - 1
     - clk
     - first sample of a pass
   * - ``smp_data``
     - in
     - 48
     - clk
     - antenna 0 I in 11:0, antenna 0 Q in 23:12, antenna 1 I in 35:24, antenna 1 Q in 47:36, two's complement
   * - ``st_ready``
     - out
     - 1
     - clk
     - the core waits for a pass
   * - ``st_pass``
     - out
     - 1
     - clk
     - the pass that is expected or running, 0 while idle and through pass 1 and its drain, rises with ``st_ready`` for pass 2 and falls with ``st_busy``
   * - ``st_busy``
     - out
     - 1
     - clk
     - a search is in progress
   * - ``axi_awaddr``, ``axi_awvalid``, ``axi_awready``
     - in, in, out
     - 12, 1, 1
     - aclk
     - write address
   * - ``axi_wdata``, ``axi_wstrb``, ``axi_wvalid``, ``axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - aclk
     - write data
   * - ``axi_bresp``, ``axi_bvalid``, ``axi_bready``
     - out, out, in
     - 2, 1, 1
     - aclk
     - write response
   * - ``axi_araddr``, ``axi_arvalid``, ``axi_arready``
     - in, in, out
     - 12, 1, 1
     - aclk
     - read address
   * - ``axi_rdata``, ``axi_rresp``, ``axi_rvalid``, ``axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - aclk
     - read data
   * - ``irq``
     - out
     - 1
     - aclk
     - done interrupt, level, high while an enabled STATUS bit is set
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, tied low in the RTL and driven by the chains in the netlist

The AXI4-Lite port has no PROT signals. Responses are OKAY (0) or SLVERR (2).

Sample port
-----------

The stream has no ready signal. The core samples the port in every cycle.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``smp_valid`` and ``smp_start`` high while ``st_ready`` is high
     - the first sample of a pass, ``st_ready`` falls in the next cycle
   * - ``smp_valid`` high without ``smp_start`` while ``st_ready`` is high
     - ignored, the core keeps waiting
   * - any sample while ``st_ready`` and the pass are both inactive
     - ignored
   * - ``smp_valid`` low inside a pass
     - the search ends with GAP_ERROR
   * - ``smp_start`` high on a later sample of the pass
     - the search ends with START_ERROR
   * - samples after the last one of a pass
     - ignored
   * - any sample while ``rst_n`` is low
     - ignored

Registers
=========

Byte addresses on 12 bits. Address bits 1:0 are ignored. Reads of other addresses return zero with OKAY, and writes to them or to read-only fields are ignored with OKAY. Bits that the table does not list read 0, and writes to them are ignored. A byte lane whose ``axi_wstrb`` bit is low is not written and clears nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - description
   * - 0x000
     - INFO
     - 3:0
     - RO
     - ``N_HYP``
     - number of hypotheses built
   * - 0x004
     - CTRL
     - 0
     - WO
     - 0
     - START, write 1 to start a search, reads 0
   * - 0x008
     - CONFIG
     - 5:0
     - RW
     - 4
     - PERIODS, the pass length in periods, 1 to 40
   * -
     -
     - 10:8
     - RW
     - built hypotheses
     - HYP_EN, one bit a hypothesis. Bits of hypotheses that are not built read 0
   * - 0x00C
     - STATUS
     - 0
     - RO
     - 0
     - BUSY, a search is in progress
   * -
     -
     - 1
     - W1C
     - 0
     - DONE, a search ended with results
   * -
     -
     - 2
     - W1C
     - 0
     - GAP_ERROR, a pass had a gap
   * -
     -
     - 3
     - W1C
     - 0
     - START_ERROR, a pass had a second pass-start sample
   * -
     -
     - 4
     - W1C
     - 0
     - LOST, a core reset ended a search
   * - 0x010
     - IRQ_EN
     - 4:1
     - RW
     - 0
     - interrupt enables for STATUS bits 4:1
   * - 0x020 + 0x10 h
     - PEAK_h
     - 11:0
     - RO
     - 0
     - BIN, the peak bin of hypothesis ``h``
   * -
     -
     - 30:12
     - RO
     - 0
     - VALUE, the bin sum at the peak
   * -
     -
     - 31
     - RO
     - 0
     - VALID, hypothesis ``h`` was enabled in the last search with results
   * - 0x024 + 0x10 h
     - ANGLE_h
     - 31:0
     - RO
     - 0
     - ANGLE, 12-bit two's complement, sign-extended, in 1/4096 of the subcarrier spacing

PEAK_h and ANGLE_h exist for every built hypothesis (0x020 to 0x044 with ``N_HYP`` = 3). A disabled hypothesis reads zero after a search.

``irq`` is the OR of STATUS bits 4:1 masked by IRQ_EN, from a flop, so it follows a STATUS or IRQ_EN change by one ``aclk`` cycle.

START
-----

A write of 1 to START starts a search, copies CONFIG, sets BUSY and returns OKAY. It is refused with SLVERR, and changes nothing, in these cases:

- BUSY is set.
- ``rst_n`` is low at the ``clk`` edge on which the write takes effect or at either of the two ``clk`` edges before it.
- PERIODS is outside 1 to 40, or HYP_EN is zero.

A write of 0 to START, or a write that does not strobe byte 0, does nothing and returns OKAY. START does not clear the STATUS bits.

Results
-------

When a search ends with results, PEAK_h and ANGLE_h are written for every hypothesis, DONE is set and BUSY is cleared in the same cycle. When it ends with an error, only the error bit is set and BUSY is cleared. The results keep their previous values.

Handshakes
----------

The write address and write data channels are accepted independently, one of each at a time, in either order. The register changes on the first ``aclk`` edge after the edge that completes the later of the AW and W handshakes, which is the edge on which ``axi_bvalid`` rises. A read whose address is taken on that edge returns the old value. A new write is accepted once its response has been taken. Reads are accepted one at a time, and the data is returned from the registers as they stand in the cycle in which the read address is taken. Any ready output can be low in any cycle, so a master must follow the AXI4-Lite rules and wait for it.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AW before W, or W before AW
     - the write takes effect once both are held, either order gives the same result
   * - read address of a register taken on the edge on which a write to it takes effect
     - the read returns the value before the write
   * - W1C of a STATUS bit in the cycle that the core sets it
     - the bit stays set
   * - START in the cycle that a search ends
     - SLVERR, since BUSY is judged as it stands before that cycle
   * - START while BUSY
     - SLVERR, nothing changes
   * - START while the core is in reset
     - SLVERR, nothing changes
   * - CONFIG write during a search
     - the register changes at once, the running search keeps its copy
   * - IRQ_EN write while a STATUS bit is set
     - ``irq`` follows in the next cycle
   * - ``aresetn`` low during a transfer
     - the transfer is dropped, no response is given, all registers return to reset
   * - ``rst_n`` low during a search
     - the search ends, LOST is set, ``irq`` rises if LOST is enabled
   * - ``rst_n`` falling as a search ends with results
     - LOST with the previous results if ``rst_n`` is low at the ``aclk`` edge that would load the new results or earlier, otherwise DONE with the new results, never both
   * - ``aresetn`` low during a search
     - the search is aborted, no done event follows, ``st_*`` fall

Reset state
-----------

``aresetn`` resets ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``, ``axi_rvalid`` and ``irq``, and ``rst_n`` resets ``st_ready``, ``st_pass`` and ``st_busy``. All of them are driven from flops. Each is low from the first edge of its own clock that samples its reset low until the reset rises. ``axi_awready``, ``axi_wready`` and ``axi_arready`` are high from the first ``aclk`` edge that samples ``aresetn`` high, so a transfer can complete on the next ``aclk`` edge.
