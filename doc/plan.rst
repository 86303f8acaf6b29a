Nene-RX design plan
===================

Nene-RX is the receiver core of an 8K TV source driver. It takes four lanes
of 3.6 Gb/s intra-panel data from the analog front end, adapts a CTLE and a
five-tap DFE on each lane, recovers the sampling phase, decodes and
descrambles the 8b/10b link, deskews the four lanes and writes each display
line into a double buffer, which is then sent to the output latches at
128 bits a cycle. It is built in sky130hd for a core clock of 90 MHz as two
levels. Release 1.2 is the same block at 75 MHz (3.0 Gb/s a lane), and it is
built from its own commit. The lane
partition ``rx_lane`` is hardened once and placed four times, unmirrored, as
``u_lane0`` (west) to ``u_lane3`` (east). The top ``nene_rx`` holds the
AXI4-Lite register file, the training sequencer, the eye-scan engine, lane
deskew, the line writer, the four line-buffer macros and the interface
registers of each lane.

The ports and registers are specified in the interface document
(``doc/interface.rst``), which also states the outcome wherever two requests
meet on one address or resource. This document gives the function, the
pipeline, the clocks and resets, the floorplan and the budgets.

Class count
-----------

Each lane sorts its eye-scan counts into ``N_CLASSES`` pattern classes
(Statistics unit). The product has 16. An eight-class derivative is built
from the same RTL with ``N_CLASSES`` at 8:

.. list-table::
   :header-rows: 1

   * - product
     - partition
     - top
     - ``N_CLASSES``
   * - Nene-RX
     - ``rx_lane``
     - ``nene_rx``
     - 16
   * - eight-class derivative
     - ``rx_lane_c8``
     - ``nene_rx_c8``
     - 8

Both products have the same clocks, modes, ports, pin names and instance
names. They differ only in what follows from the class count: the
statistics map and its macro, the width of ``es_rd_addr``, the sweep, the
clear, the statistics window, the scan time, and the ``ID`` and ``CLASSES``
registers. This document states each of these once, in terms of
``N_CLASSES``.

A hardened block is instantiated with no parameter override, so each level
is a module of its own. ``rtl/lane/rx_lane.sv`` and ``rtl/lane/rx_lane_c8.sv``
set ``N_CLASSES`` as a localparam and include the partition's port list and
body (``rx_lane_ports.svh`` and ``rx_lane_body.svh``). The two tops do the
same with ``nene_rx_ports.svh`` and ``nene_rx_body.svh``, and also set the
``ID`` value and name their lane module, so ``nene_rx_c8`` holds four
``rx_lane_c8`` as ``u_lane0`` to ``u_lane3``. Every name inside a level is
thus the same in both products.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - use
   * - ``clk``
     - port ``clk``, from the driver's PLL
     - 11.111 ns
     - lanes, deskew, line writer, sequencer, eye-scan engine
   * - ``axi_clk``
     - root clock gate at the top, enable toggling every ``clk`` cycle
     - 22.222 ns
     - AXI4-Lite slave and register file
   * - ``s_axi_aclk``
     - ``axi_clk`` forwarded to an output port on the west edge
     - 22.222 ns
     - clock of the outside AXI master

``axi_clk`` is a gated copy of ``clk`` that passes every second pulse. It is
declared at the gate output with ``create_generated_clock -edges {1 2 5}``,
so its high phase is 5.556 ns and only its rising edge is used. Because it
comes from a clock gate and not from a divider flop, it is balanced with the
other gated branches of ``clk``, and every path between the two clocks is an
ordinary synchronous path.

The period is set once, in ``constraints/grade.tcl``. Both ``func``
constraint sets read it there, and so do the power runs and the four-state
check, while ``make check-grade`` holds the design descriptions and the
period goals to it.

The outside AXI master is clocked by ``s_axi_aclk``. The ``s_axi_`` ports are
timed against that clock at its pin, so the master always shares our phase.

Transfers between ``axi_clk`` and ``clk`` are timed as ordinary paths, but a
one-cycle pulse is not safe across them:

- An event from the ``clk`` side (eye-scan done, line abandoned, a lane lost)
  is held in a ``clk`` register until an ``axi_clk`` edge has taken it into
  the register file.
- A command strobe from the register file lasts one ``axi_clk`` cycle, which
  is two ``clk`` cycles. The ``clk`` side acts on it only in the first of the
  two, which it knows from the divider phase (``axi_phase``), so each strobe
  acts exactly once.

Divider phase after reset
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is sampled by a two-flop synchronizer on ``clk``. Call E1 the first
``clk`` rising edge at which the first stage samples ``rst_n`` high. The
synchronized reset releases at E2, the divider enable rises at E3, and the
first rising edge of ``axi_clk`` and ``s_axi_aclk`` comes with E4. After that
the forwarded clock rises on every second ``clk`` edge (E4, E6, E8, ...).
While the synchronized reset is asserted the divider enable is 0 and both
AXI clocks stay low.

Resets
------

``rst_n`` (master reset, active low)
  Both its assertion and its release are synchronized to ``clk`` by the
  two-flop synchronizer at the top. Synchronizing the assertion too means
  the divider's enable falls just after a ``clk`` edge, so the ``axi_clk``
  pulse in progress always completes and the AXI interface flops and the
  outside master see the same last edge. The synchronized reset clears every
  flop of the top except the AXI interface state: the divider, the register
  file, the sequencer, the eye-scan engine, deskew, the line writer and the
  readout tracking. Each partition receives its own registered copy, which
  asynchronously clears every flop inside it. While the reset is asserted
  ``axi_clk`` and ``s_axi_aclk`` are stopped, so no AXI transfer is accepted
  or lost. Minimum length: 8 ``clk`` cycles (88.9 ns) low, which covers the
  synchronizer, the partition copies and the SRAM read pipelines.

``s_axi_aresetn`` (AXI reset, active low)
  Resets only the AXI interface state (channel handshakes, the pending
  write response, the pending read response and the flag that a statistics
  read waits for data) and the response codes and read data at the ports.
  Register contents, the lanes and the line path are not touched, so an AXI
  reset never disturbs reception. It must be asserted at least once after
  power-up. Minimum length: 2 ``s_axi_aclk`` cycles while ``rst_n`` is high.

  Its assertion is asynchronous and its release is synchronized on
  ``axi_clk`` by two flops. The synchronized AXI reset gates ``AWREADY``,
  ``WREADY``, ``ARREADY``, ``BVALID`` and ``RVALID`` and clears ``BRESP``,
  ``RRESP`` and ``RDATA``, so these ports go low as soon as
  ``s_axi_aresetn`` falls. The interface state is cleared from a copy of the
  synchronized AXI reset retimed on ``clk`` by two more flops, so it changes
  only just after a ``clk`` edge and never inside the setup window of an
  ``axi_clk`` edge. The copy runs on ``clk`` because ``axi_clk`` stops while
  ``rst_n`` is asserted.

  The handshake at the port decides each write. The slave takes address,
  data and strobes into registers at every edge at which ``AWREADY`` may be
  high, and a single flop (``write_take``) samples the internal ready with
  the synchronized AXI reset at that edge. The register file, the command
  strobes and the lanes' write bus load from the taken values at the next
  ``axi_clk`` edge, and only when that flop is set. Only the master reset
  clears it, so a write whose handshake took place acts even if the AXI
  reset falls before that edge, and an assertion inside the flop's setup
  window lets the write act whole or not at all. A read that the slave
  would accept before the copy asserts may still start its statistics
  readout (interface document, Requests that meet).

  A netlist check keeps it so. No register that the AXI reset does not
  clear may have, in the cone of its data or enable, a register that the
  AXI reset clears asynchronously, other than the first flop of a
  synchronizer and ``write_take``, whose output is used only at the next
  ``axi_clk`` edge. No register outside the slave's write registers and
  the cells that the AXI reset clears may load from ``s_axi_awaddr``,
  ``s_axi_wdata`` or ``s_axi_wstrb``.

  Call A1 the first ``s_axi_aclk`` edge at which the synchronizer's first
  stage samples ``s_axi_aresetn`` high. The synchronized AXI reset releases
  at A2 and its ``clk`` copy just after A3, so ``AWREADY``, ``WREADY`` and
  ``ARREADY`` are low while the reset is asserted and in the three
  ``s_axi_aclk`` cycles that start at A1, A2 and A3. With the valids high
  through the release, ``AWREADY`` and ``WREADY`` (or ``ARREADY``, with the
  readout idle) rise in the cycle that starts at A4, and the transfer is
  accepted at A5.

What a reset alone does in mid-traffic:

- ``rst_n`` alone with a write whose address and data have been accepted:
  the reset clears the register that the write addressed, whether or not
  the write acted before the ``axi_clk`` pulse in flight ended.
  ``BVALID`` stays pending through the reset and is given, with OKAY, after
  the release. A write not yet accepted is accepted after the release and
  acts normally.
- ``rst_n`` alone with a register read accepted: its data was captured at
  the accepting edge and is returned after the release.
- ``rst_n`` alone with a statistics read waiting for data: the readout
  tracking on the ``clk`` side is cleared and holds an abort flag, so after
  the release the slave completes the waiting read with SLVERR and the
  data 0.
- ``s_axi_aresetn`` alone with a statistics read waiting for data: the slave
  forgets the read, but the tracking on the ``clk`` side still holds the
  request. The slave accepts no new read until that readout has finished
  and its data has been discarded.
- ``s_axi_aresetn`` alone with a write accepted and its response pending:
  the write acts and the response is dropped.

Modes
-----

``func`` is normal operation. ``shift`` is scan shift at a 40 ns period,
with ``test_mode`` and ``scan_en`` at 1. ``test_mode`` opens every clock gate
through its test-enable pin, so in ``shift`` ``axi_clk`` runs at the rate of
``clk``. Scan capture uses the ``func`` constraints with ``test_mode`` at 1,
so ``axi_clk`` paths run at the ``clk`` rate in capture. The longest of
them, the read round trip through a far lane's bank, met 11.111 ns with
0.22 ns to spare on the grade's release layout, and 13.333 ns with 2.44 ns
(run record release-2.0). That is one measurement, which no check repeats,
so the margin we state is for capture clocked at 13.333 ns or slower, which
stuck-at test allows.
The top has four scan chains of its own and each partition has four. The
lane's interface bank holds a flop of the top at each end of every partition
chain. These flops are placed beside their scan ports on the west edge, so
the ports keep the specification's 6.667 ns outside, and the hop across the
die to a lane falls inside the partition's scan budget (set v3, Budgets). At the top's scan ports (bits
``4k+7:4k+4``) a chain of ``u_lane<k>`` is thus two flops longer than inside
the partition. These flops have no reset and are not scan flops themselves.

Lane partition ``rx_lane``
--------------------------

Each cycle a lane takes a word of 40 unit intervals from the front end: 40
data decisions ``fe_data`` and 40 error-slicer signs ``fe_err``, bit 0 being
the earliest UI. The error slicer compares the sample's distance from zero
with the reference level, so ``fe_err[i]`` is 1 when the sample at UI ``i``
lies farther from zero than the reference.

Notation
~~~~~~~~

For the word ``n`` in the input register, let ``x[j] = fe_data_n[j]`` for
``j`` from 0 to 39 and ``x[j] = fe_data_(n-1)[40+j]`` for ``j`` from -5 to -1
(the last five UIs of the previous word). Let ``e[j]`` be defined the same
way from ``fe_err``, which needs only ``e[-1]``. ``sgn(b)`` is +1 for a 1 and
-1 for a 0. All history registers reset to 0.

Loop pipeline
~~~~~~~~~~~~~

The loop gains assume exactly six cycles from a word at the front-end pins
to the codes that it causes leaving them, registered ports included.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 1
     - input register of ``fe_data`` and ``fe_err``, and the history
   * - 2
     - UI products and carry-save compression of the 40-input sums
   * - 3
     - final adders of the sums, the Mueller-Muller sum too
   * - 4
     - code accumulators and the PI filter, each with its freeze and saturation
   * - 5
     - interpolator code plus the eye-scan offset, overrides
   * - 6
     - output register at the south pins

A word captured at edge 1 changes the accumulators at edge 4 and the codes at
the ``fe_`` outputs after edge 6. No combinational path goes from an ``fe_``
input to an ``fe_`` output, and the top adds no register on the ``fe_``
paths.

Sums
~~~~

Every sum is over ``i`` from 0 to 39.

.. list-table::
   :header-rows: 1

   * - sum
     - definition
     - range
   * - tap ``k`` (1 to 5)
     - ``T_k = sum sgn(e[i] ^ x[i] ^ x[i-k])``
     - -40 to 40
   * - reference
     - ``R = sum sgn(e[i])``
     - -40 to 40
   * - CTLE
     - ``C = sum over i with x[i] != x[i-1] of sgn(!e[i])``
     - -40 to 40
   * - Mueller-Muller
     - ``M = sum sgn(e[i] ^ x[i] ^ x[i-1]) - sgn(e[i-1] ^ x[i-1] ^ x[i])``
     - -80 to 80

``T_k`` is the sign-sign correlation of the signed error
``sgn(e[i]) * sgn(x[i])`` with the decision ``k`` UIs earlier. ``C`` counts
transitions whose sample stays inside the reference as requests for more
boost. ``M`` is the baud-rate Mueller-Muller phase detector with signed
errors, positive when the sampling phase is early.

Accumulators (stage 4)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - accumulator
     - width
     - code
     - reset
     - update when not frozen
     - frozen when
   * - tap ``k``
     - 20, unsigned
     - bits 19:14
     - 0
     - ``A + (T_k << dfe_gain)``, clamped to 0 .. 2^20-1
     - ``es_freeze``, ``!ctl_dfe_en`` or ``cfg_ovr_en[k-1]``
   * - reference
     - 20, unsigned
     - bits 19:14
     - 32 << 14
     - ``A + (R << dfe_gain)``, clamped to 0 .. 2^20-1
     - ``es_freeze``, ``!ctl_dfe_en`` or ``cfg_ovr_en[5]``
   * - CTLE
     - 18, unsigned
     - bits 17:14
     - 8 << 14
     - ``A + (C << ctle_gain)``, clamped to 0 .. 2^18-1
     - ``es_freeze``, ``!ctl_ctle_en`` or ``cfg_ovr_en[6]``
   * - frequency ``F``
     - 24, signed
     - (``sts_freq`` = bits 23:8)
     - 0
     - ``F + (M << pi_ki)``, clamped to -2^23 .. 2^23-1
     - ``es_freeze``, ``!ctl_timing_en`` or ``cfg_ovr_en[7]``
   * - phase ``P``
     - 20, unsigned
     - bits 19:13
     - 0
     - ``P + (M << pi_kp) + (F >>> 8)``, modulo 2^20, and ``P + (F >>> 8)``
       while ``es_freeze`` is high
     - ``!ctl_timing_en`` or ``cfg_ovr_en[7]``

The phase accumulator ``P`` is the loop's only phase state, and it wraps, so
the interpolator code passes from 127 to 0 and back as the eye moves. Only
the frequency term and the adaptation codes saturate. ``P`` adds the value of
``F`` from before the same edge, sign-extended after the arithmetic shift.
Freeze and saturation both act on the update inside stage 4, so a frozen or
clamped loop holds its state and never winds up. An eye-scan dwell freezes
the adaptation, the frequency term and the lock window, and the offset is
added in stage 5 to the code.

The data can carry a frequency offset against the PLL (the panel's timing
controller has its own reference), which the loop holds in ``F``. While
``es_freeze`` is high, ``P`` therefore keeps adding ``F >>> 8``, without the
detector term, so the code follows the eye centre at the rate the loop had
learnt and each count is filed under the offset at which it was taken. The
held ``F`` carries loop noise, so the code walks away from the eye centre
the longer the freeze lasts. Release 1.1 bounds that walk in the eye-scan
engine (see Eye-scan re-tracking).

Output codes (stage 5)
~~~~~~~~~~~~~~~~~~~~~~

- Tap ``k``, the reference and the CTLE code are the accumulator's code
  bits, or the override value where the matching ``cfg_ovr_en`` bit is set.
- The interpolator code is ``(cfg_ovr_en[7] ? cfg_ovr_pi : P[19:13]) +
  es_offset``, modulo 128.

Stage 6 registers these at the south pins, and the ``sts_`` copies of the
codes on the north side load the same values at the same edge.

Timing lock
~~~~~~~~~~~

A window counter runs over 256 cycles and sums ``M`` into a 16-bit signed
total while the timing loop is enabled and not frozen. At the end of each
window ``sts_timing_lock`` is set when the magnitude of the total is below
1024 and cleared otherwise, and the total restarts. While the loop is
disabled or frozen the window restarts and ``sts_timing_lock`` holds its
value, except that ``!ctl_timing_en`` clears it.

Statistics unit
~~~~~~~~~~~~~~~

``N_CLASSES`` is 16 or 8 (Class count), and ``b = log2(N_CLASSES)``.
The class of UI ``i`` is the pattern of the last ``b`` decisions,
``c_i = sum over m from 0 to b-1 of x[i-m] * 2^m``. An error hit is
``e[i] = 1``. Each cycle the unit forms ``K_c``, the number of hits among
the UIs of class ``c`` in the word, for every class.

The statistics macro holds one 32-bit word for each step and class, at the
address ``{step, c}`` of ``5 + b`` bits, which is ``32 * N_CLASSES`` words.
Readout addresses (``es_rd_addr``) have the same width.

.. list-table::
   :header-rows: 1

   * - ``N_CLASSES``
     - address bits
     - words
   * - 16
     - 9
     - 512
   * - 8
     - 8
     - 256

Memories gives the macro of each class count.

An eye-scan dwell starts with an ``es_start`` pulse, which also gives the
phase step ``es_step`` and the length ``es_dwell`` in words. The dwell
counts ``K_c`` over exactly ``es_dwell`` consecutive words, into 22-bit
counters that start at 0. It then sweeps the counts into the statistics
macro, one class per cycle in class order, so the sweep takes ``N_CLASSES``
cycles: word ``{step, c}`` becomes its old value plus the count, modulo
2^32. The sweep reads on port 1, registers the read data at the rising edge
after the falling edge that delivers it, adds in the following cycle and
writes on port 0. ``es_done`` pulses for one cycle after the last write, and
``es_busy`` is high from the ``es_start`` pulse to that cycle.

An ``es_clear`` pulse writes 0 to every word of the macro, one word a cycle
for ``32 * N_CLASSES`` cycles, with ``es_busy`` high and ``es_done`` at the
end. A pulse of ``es_start`` or ``es_clear`` while ``es_busy`` is high is
ignored.

A readout request (``es_rd_req`` with ``es_rd_addr``) is served on port 1
when no sweep or clear is in progress; a request during one waits for its
end, so updates win and a readout of an entry being updated returns the
updated value. The data comes back on ``es_rd_data`` with a one-cycle
``es_rd_valid``.

Link unit
~~~~~~~~~

The link unit aligns the data decisions to 8b/10b symbols, decodes them and
descrambles the data bytes.

- Framing on the lane. Every cycle carries four symbols, symbol 0 in bits
  9:0 of the aligned word, and bit 0 of a symbol is its first bit ``a``.
  An idle cycle is K28.5 followed by three data bytes 0x00. The line-start
  marker is K28.5, K27.7 and the 16-bit line number as two data bytes, low
  byte first. A line's payload is the next 120 cycles of four data bytes.
  K28.5 thus appears only in symbol 0.
- Alignment. The 80-bit window is ``{fe_data_n, fe_data_(n-1)}``. While
  ``ctl_align_en`` is 1 and the unit is not aligned, it searches the window
  for the comma ``abcdeif = 0011111`` or ``1100000`` starting at offset
  ``p`` from 0 to 39, takes the lowest ``p`` found as the word offset and
  becomes aligned. The aligned word is ``window[p+39:p]``. It stays aligned
  until four consecutive words carry a decode error, or ``ctl_align_en``
  falls.
- Decoding. Four decoders take the symbols in order with one running
  disparity, which continues from cycle to cycle. On alignment it starts
  from the disparity that the found comma implies. A symbol that is not a
  valid code, or has the wrong disparity, sets ``lk_err`` for its word. The
  running disparity after any symbol follows the received symbol.
- Descrambling. A 16-bit LFSR ``s`` is set to 0xFFFF by every K28.5. Every
  other symbol steps it eight times, each step giving the output bit
  ``o = s[15]`` and then ``s = (s << 1) ^ (o ? 0x0039 : 0)`` (the polynomial
  x^16 + x^5 + x^4 + x^3 + 1). A data byte's bit ``j`` is XORed with the
  ``j``-th output bit. K symbols are not scrambled. With
  ``cfg_descramble_en`` at 0 the bytes pass unchanged.
- Outputs. ``lk_data[8s+7:8s]`` is symbol ``s``'s byte and ``lk_k[s]`` its
  K flag. ``lk_aligned`` and ``lk_valid`` are the aligned state, and
  ``lk_err`` flags a word with a decode error. Link words leave a fixed
  number of cycles after their input word, which the interface document
  gives.

Lane control
~~~~~~~~~~~~

Lane control registers every ``cfg_`` and ``ctl_`` input once on arrival.
It holds the partition's root clock gate, whose enable is ``!ctl_park``
taken straight from the pin (registered at the top), so a parked lane stops
every flop but the gate itself and holds its codes. ``sts_err_count`` counts
words with ``lk_err``, saturating at 65535, and clears when the lane
leaves alignment.

Top ``nene_rx``
---------------

Lane interface registers
~~~~~~~~~~~~~~~~~~~~~~~~

One bank per lane, placed just north of it, registers every partition port
on the top side, in both directions, once. Every top-side path into or out
of a lane thus starts or ends within about 200 um of the lane's north edge.

Since release 1.2 the bank also holds its lane's writable words of the
register map (``LANE_CFG``, ``OVR_EN``, ``OVR_TAP`` and ``OVR_MISC``, 68
bits with the reset values of the interface document). These registers
drive the lane's ``cfg_`` pins directly, so they are the bank's registers
of those ports. The register file reaches the four banks over one write
bus and reads them back over one 32-bit return per lane:

- The write bus carries the AXI slave's write registers (lane, word, byte
  strobes and data bits 29:0) and a write flag in the register file. The
  flag rises for exactly one ``axi_clk`` cycle at the edge after the one
  that accepts an AXI write into word 0 to 3 of a lane window, when the
  write's handshake took place. It has the master reset. The slave's
  registers load only at the end of a cycle in which ``AWREADY`` is up,
  at least one ``axi_clk`` edge after the flag falls, since the next write
  waits for ``BVALID``.
- Bank ``k`` writes the addressed word, byte by byte, at every ``clk`` edge
  at which the flag is high with lane ``k``. For a write accepted at
  ``clk`` edge T that is at T+3 and again at T+4 with the same value, so
  the ``cfg_`` pins change at T+3.
- Each bank returns the image of one word of its lane window (words 0 to
  7), selected by bits 2:0 of the AXI slave's read-address register, built
  from its own registers and its copies of the lane's status. The register
  file selects the return of the addressed lane and keeps word 8 (``SEQ``)
  itself. The read-address register is AXI interface state that neither
  reset clears, so a read held over a master reset returns the word it
  addressed.
- While the statistics readout waits for a lane's reply, every bank puts
  its statistics data register on its return instead, and the readout takes
  the addressed lane's return with that lane's ``es_rd_valid``. A register
  read and a statistics reply never meet on the return: ``ARREADY`` rises
  only while the readout is idle and no statistics read waits, and the
  readout leaves idle only for a statistics read that the same slave has
  accepted.

The read address is loaded one ``axi_clk`` cycle before the accepting edge,
so the way out to a bank and back has 22.222 ns from the address register
and 11.111 ns from a status copy. The readout's wait flag through a bank to
the reply register has 11.111 ns. The banks' flags that other units use in
every cycle (``lk_aligned``, ``sts_timing_lock``, ``es_busy``, ``es_done``,
``es_rd_valid``) still run to those units as before.

Clock gates of register groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Top registers that load seldom are clocked through a gate of their own, the
same latch-based gate with a test enable as at the partition's root, with
``test_mode`` on the test enable, so every gate is open in ``shift`` and in
capture. The root gates (the ``axi_clk`` divider, the line path and the
eye-scan engine) stay. Each enable is chosen so that every register of its
group holds, at every edge at which its value is used, the value that it
would hold if it loaded in every cycle, and every group that has a reset
value clears asynchronously, so no gate needs to be open during a reset.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - enable
   * - bank settings
     - the 68 register bits of the lane's words, in bank ``k``
     - write flag with lane ``k``
   * - bank status copies
     - ``sts_tap``, ``sts_ref``, ``sts_ctle``, ``sts_pi``, ``sts_freq``,
       ``sts_align_offset``, ``sts_err_count`` (85 bits a bank)
     - the AXI slave's ``ARREADY`` register
   * - bank statistics data
     - the 32-bit statistics data register
     - the lane's ``es_rd_valid`` pin
   * - bank eye-scan and readout copies
     - ``es_offset``, ``es_step``, ``es_dwell``, ``es_rd_addr`` (``33 + b``
       bits)
     - the source differs from the copy
   * - line counters
     - the register file's line-number capture, ``LINE_COUNT``,
       ``ABANDON_COUNT`` and ``LAST_LINE`` (96 bits)
     - the line-sent pulse, its registered copy, or the registered abandon
       pulse
   * - readout reply
     - the readout's 32-bit reply register
     - the reply arriving

The status copies are read only by the register read, which takes its data
at the ``axi_clk`` edge that ends the cycle of ``ARREADY``. They load at the
``clk`` edge in that cycle's middle (and at its end), so at the taking edge
they hold the lane's value from the ``clk`` edge before it, as when they
loaded in every cycle. ``lk_aligned`` and ``sts_timing_lock``, which the
sequencer reads in every cycle, stay on the free clock. The eye-scan copies
and their sources share their reset values, so a copy that equals its
source needs no load and still follows it by one cycle.

Two registers were left without a gate of their own. The ``ol_data``
registers stand along the north edge, over each lane's quarter, and a single
gate for them lengthened their tree by about 4 ns and missed the ``ol_``
outputs by 0.46 ns at the clock stage. The AXI slave's 50 write
registers, which also carry the write bus, load with an enable on
``axi_clk``: they run at half rate, and a gate for the write bus added
1.4 ns of tree there.

Training sequencer
~~~~~~~~~~~~~~~~~~

Each lane has its own state machine, which drives the lane's ``ctl_``
inputs.

.. list-table::
   :header-rows: 1

   * - state
     - code
     - ``ctle_en``
     - ``dfe_en``
     - ``timing_en``
     - ``align_en``
     - leaves when
   * - ``IDLE``
     - 0
     - 0
     - 0
     - 0
     - 0
     - ``train_start`` with the lane enabled: ``CTLE``
   * - ``CTLE``
     - 1
     - 1
     - 0
     - 1
     - 0
     - after ``TRAIN_TIME`` cycles: ``DFE``
   * - ``DFE``
     - 2
     - 0
     - 1
     - 1
     - 0
     - after ``TRAIN_TIME`` cycles: ``LOCK``
   * - ``LOCK``
     - 3
     - 0
     - 1
     - 1
     - 0
     - ``sts_timing_lock``: ``ALIGN``
   * - ``ALIGN``
     - 4
     - 0
     - 1
     - 1
     - 1
     - ``lk_aligned``: ``READY``
   * - ``READY``
     - 5
     - 0
     - 1
     - 1
     - 1
     - ``lk_aligned`` falls: ``ALIGN`` and the event ``lane_lost``
   * - ``PARKED``
     - 6
     - 0
     - 0
     - 0
     - 0
     - standby released: ``ALIGN``

A lane that is not enabled in ``CTRL.lane_en`` returns to ``IDLE`` from any
state. ``TRAIN_TIME`` is sampled on entering a timed state, and 0 counts as
one cycle. ``train_start`` is ignored while standby is set, and a disabled
lane takes priority over parking, which takes priority over the other
transitions. Standby (``CTRL.standby``) moves every lane that is not idle to
``PARKED``, where ``ctl_park`` is 1, but never while a statistics readout to
that lane is outstanding or the eye-scan engine is working on it: the lane
waits for either to finish, so standby can be delayed by up to one scan.

The event ``train_done`` is raised in the cycle in which, with at least one
lane enabled, every enabled lane is in ``READY`` after a cycle in which this
was not so. A write of ``CTRL.lane_en`` that disables the lanes not in
``READY`` raises it as well, and ``lane_en`` at 0 raises nothing.

Eye-scan engine
~~~~~~~~~~~~~~~

An ``es_start`` command scans the lane that ``ES_CTRL.lane`` selects. For
each step ``s`` from 0 to 31 the engine counts ``ES_CTRL.dwell`` words at
the offset ``4s + 64`` modulo 128 (offsets -64 to +60). The dwell of a step
is taken in segments of 512 words from the step's start, the last one
shorter (a dwell of 1,000 is 512 and 488 words, and a dwell of 0 is one
empty segment). Each segment is one ``es_start`` of the lane with
``es_step = s`` and ``es_dwell`` set to the segment's length, so the lane
adds the counts of every segment into the same words of its macro.

- Segment: ``es_freeze`` and ``es_offset`` are set together, the engine
  waits 8 cycles for the held code to settle, pulses ``es_start`` and waits
  for ``es_done``.
- Return, after every segment: the offset goes back to 0 with the freeze
  still high, and the freeze is released 8 cycles later.
- Re-track, before every segment: the timing loop runs for 80 cycles as in
  normal operation, at the eye centre, from the release of the return's
  freeze or, ahead of the scan's first segment, from the engine's take of
  the command.
- End: after the last segment's return the engine waits 4 more cycles, so
  that the release has reached the lane, then raises the event
  ``es_done`` and releases the lane.

The engine never drives ``ctl_ctle_en`` or ``ctl_dfe_en``. The adaptation
holds through ``es_freeze`` alone, from a segment's offset to 8 cycles after
its return (settle, dwell, sweep, handshake and return), and runs in every
re-track as in normal operation. An ``es_clear`` command pulses the lane's
``es_clear`` and waits for its ``es_done``. A command while the engine is
busy, or for a parked lane, is ignored. The engine's clock has its own root
gate, open while it is busy or a command is waiting, whatever ``CTRL.standby``
says. Release 1.0 held the freeze for the whole scan, gave each step one
``es_start`` with the whole dwell, and so held the adaptation for the
whole scan.

Eye-scan re-tracking
~~~~~~~~~~~~~~~~~~~~

This is a functional ECO of the top on the routed release 1.0 layout. The
partition, its loop and its views are unchanged.

**Fault.** In release 1.0 a scan holds ``es_freeze`` for all 32 steps, so
the phase accumulator runs open-loop on the ``F`` it held at the start. At
a drift of 0.05 codes a cycle, 3% of loop noise on ``F`` moves the code by
0.0015 codes a cycle, or about 1.6 codes per step of 1,057 cycles at a dwell
of 1,024 words. Over the 33,824 cycles of the scan this added up to 52
codes in a scratch run of release 1.0 (eight scans, each lane at +0.05 and
-0.05), against steps that are 4 codes apart. The truncation of ``F >>> 8``
adds up to 4 codes more over a whole frozen scan.

**Bound.** The code must stay within 2 codes (half a step) of the eye
centre plus the step's offset in every counted cycle. At a drift of 0.05
codes a cycle it ends a frozen stretch of ``T`` cycles off by

    ``e0 + 0.05 * dF * T``

where ``e0`` is the error of the tracking loop when the freeze starts and
``dF`` the relative error of the held ``F``. The locked loop keeps ``e0`` at
up to about 1.0 code (the code is ``P``'s top bits, so it steps around the
centre), and ``dF`` is up to 3%. A freeze of one whole step (1,065 cycles
with the settle) then allows up to 2.6 codes, and a segment of 512 words
(553 cycles) up to 1.8. With 256 words it is 1.4 codes, at the cost of
twice as many re-tracks.

**Re-track.** When the offset returns to 0, the detector still sees words
sampled at the old offset: two cycles to stage 5, stage 6, the front end,
and stages 1 to 4. Releasing the freeze at that point would let those words
kick ``P`` and ``F`` by up to 640 LSBs a cycle each, so the freeze is held
for 8 more cycles. That covers a front end that samples with a new code at
most 2 cycles (22.2 ns) after it leaves stage 6. The same return ends the scan, which
release 1.0 ended by dropping offset and freeze together (up to 0.47 code
on ``P`` and 3.7% on ``F`` at the release). The 80 cycles of tracking pull
a code error of about 1 code back and let ``F`` learn for another 80
cycles. The window is shorter than the 256 cycles of the lock window,
which every freeze restarts, so ``sts_timing_lock`` holds its value from the
first segment's freeze to ``es_done``. The re-track ahead of the first
segment starts with the window where normal operation left it, so a window
can end there, as it would have without the command.

**Before a scan.** The bound rests on a held ``F`` within 3% of the drift,
which the loop reaches only after it has tracked the drift for about
12,000 cycles. With 3,000 cycles of tracking the first segment of step 0 was
2.05 codes off. The engine cannot tell how long the loop has tracked, so
software starts a scan at least 12,000 cycles (133 us) after the loop last
began to track: after the lane reached ``READY`` from ``LOCK``, after a
standby release, and after ``ctl_timing_en`` or the interpolator override
(``cfg_ovr_en[7]``) last held the loop, or the reference override
(``cfg_ovr_en[5]``) was last cleared, including during a scan. A return to
``READY`` from ``ALIGN`` does not count, since the timing loop tracks
through ``ALIGN``. The bench does the same.
The first segment of a scan has a re-track of its own, so a scan that
follows a scan of the same lane at once starts from the same tracking as
any other segment, and software needs no wait between scans that ran
with the loop free. Release 1.1
had none there. Its first segment of such a scan started after only a few
cycles of tracking, and the review of the re-tracking (finding F3) put its
error at up to 2.3 codes, so software had to wait 80 cycles after the
previous scan's ``es_done``. The bench's scans at once on that engine
stayed within 1.35 codes over six seeds, so the bench did not reproduce
the miss.

**Scan length.** The first re-track takes 80 cycles. A segment of ``n``
words takes ``n + 17 + N_CLASSES`` cycles from the offset to the engine's
next step: 8 of settle, the dwell, the sweep of ``N_CLASSES`` cycles and 9
of handshake. A return and re-track take 88, and the last return with its
tail 12. At a dwell of ``D`` words a step has ``ceil(D / 512)`` segments
(one for ``D = 0``), and a scan of ``N`` segments takes

    ``32 * D + (17 + N_CLASSES) * N + 88 * (N - 1) + 92`` cycles.

.. list-table::
   :header-rows: 1

   * - ``N_CLASSES``
     - segment of ``n`` words
     - scan at the reset dwell of 1,024 (``N = 64``)
   * - 16
     - ``n + 33``
     - 40,516 cycles
   * - 8
     - ``n + 25``
     - 40,004 cycles

The derivative's frozen stretches are 8 cycles shorter, so the bound above
holds for it with a little more margin. Release 1.1 took 80 cycles fewer.
The comparison below is for 16 classes.

.. list-table::
   :header-rows: 1

   * - dwell
     - release 1.0
     - release 1.1.1
     - longer by
   * - 0
     - 1,056
     - 3,876
     - 267%
   * - 16
     - 1,568
     - 4,388
     - 180%
   * - 512
     - 17,440
     - 20,260
     - 16.2%
   * - 513
     - 17,472
     - 24,164
     - 38.3%
   * - 1,024 (reset value)
     - 33,824
     - 40,516
     - 19.8%
   * - 2,048
     - 66,592
     - 81,028
     - 21.7%

For a dwell that is a multiple of 512 the increase stays under a quarter,
tending to 121 / 512 = 23.6%. A dwell just above a multiple of 512 pays for
a short extra segment a step, and short dwells pay a re-track a step, which
is under 0.04 ms a scan at a dwell of 16. Grouping short segments under one
freeze was not taken: it needs a count of the frozen cycles and a second
rule for the bench, for scans that are already short.

**Figures the choice rests on.** Scratch runs of the engine measured the
code at the pins against the bench's eye centre in every counted cycle,
over six seeds and eight scans a seed (each lane at +0.05 and -0.05 codes a
cycle, dwell 1,024, 12,000 cycles of tracking before each scan). These
engines had no re-track ahead of the first segment:

.. list-table::
   :header-rows: 1

   * - engine
     - scan cycles
     - worst error
   * - release 1.0, one freeze
     - 33,824
     - 52 codes (two seeds, 3,000 cycles of tracking)
   * - segments of 512, re-track 80, adaptation held through the scan
     - 40,436
     - 3.40 codes
   * - segments of 512, re-track 100, adaptation held through the scan
     - 41,696
     - 3.95 codes
   * - segments of 512, re-track 80, adaptation running in re-tracks
     - 40,436
     - 1.65 codes
   * - segments of 512, re-track 100, adaptation running in re-tracks
     - 41,696
     - 1.50 codes

With the adaptation held, the tap and reference codes stop at one end of
the one-code dither that they show in normal operation. The detector's
zero then lies up to about 3 codes from the eye centre, and the re-tracks
pull ``P`` there a little more at each segment (0.4, 1.0, 2.8 and 3.4 codes
at the first four freezes of one scan), while ``F`` learns the walk and
loses up to 6% of the drift. With the adaptation running, the re-track
finds the same lock point as normal tracking, within about a code of the
centre. So the codes can move by their dither between two segments of a
step, as they do between two scans. The 80 cycles of re-track keep every
multiple of 512 under a quarter, and the bench's figure
``scan_phase_error_codes`` is the measurement of the final design.

**Cases.**

- Reset: ``rst_n`` clears the engine to idle with the freeze and the
  offset at 0, as in release 1.0. The macro keeps what the
  finished segments added, so software clears the statistics before the
  next scan. An AXI reset does not touch the engine.
- ``ctl_timing_en`` low or an interpolator override during a scan: these
  hold ``P`` and ``F`` whatever the freeze (Accumulators), so a re-track
  leaves the timing loop as it was and the counts are those of the held or
  overridden code.
- Standby requested during a scan: the engine's gate stays open, the
  sequencer does not park a lane that the engine claims, and the claim lasts
  from the command to the end of the tail.
- A scan at zero drift: ``F`` stays near 0, and each re-track finds the
  code within about a code of where it was. The counts differ from those of
  release 1.0 by the noise of the words counted and by the dither of the
  equalizer codes between segments.
- Link and sequencer: at far offsets the link can lose alignment, and a
  re-track can regain it, so ``lane_lost`` and the sequencer's moves between
  ``READY`` and ``ALIGN`` can come up to once a segment, where release 1.0
  gave about one loss per run of far steps. A lane that lost the link in
  the last segment realigns on the next K28.5, about one line period (139
  cycles) after ``es_done``. Software takes the link events of the scanned
  lane as meaningless until the scan has ended and the lane is ``READY``
  or ``PARKED``.
- Readouts during a scan are served between sweeps as before, so a readout
  between two segments of a step returns the sum of the segments swept so
  far.
- ``ES_CTRL`` written during a scan: the engine took lane and dwell with the
  command and keeps them for every segment.
- Reference override (``cfg_ovr_en[5]``) during a scan, at a level above or
  below every sample: every error sign is equal, so the detector gives 0,
  the re-tracks neither pull ``P`` nor correct ``F``, and the scan walks as
  in release 1.0. The taps also adapt against the forced level in the
  re-tracks. Such a scan is outside the bound.
- Training started for the scanned lane during a scan: the adaptation gets
  only the re-track updates (80 of every 633 cycles at a dwell of 1,024),
  and after the first segment's freeze the lock window never completes, so
  the lane can reach ``READY`` after the scan with an untrained CTLE code. Software starts training only with
  no scan of that lane running.
- Events of other units: a realignment of the scanned lane in a re-track
  raises ``train_done`` again, and a line collected while it is unaligned
  is abandoned and counted in ``ABANDON_COUNT``. Both can come up to once a
  segment.

**Cost.** A count of the step's words left, the dwell taken with the
command, a re-track counter, the end flag and one more state: 42 flip-flops.
The patched top synthesizes to 223 cells more than release 1.0's. The new
flip-flops are scan flip-flops, stitched by the ECO stage into the top's
chain that holds the engine, which grows by as many flops.

Lane deskew and line writer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A line is 1,536 channels at 10 bits. Lane ``k`` carries channels 384k to
384k+383, which are the output latches above it, as 120 words of 32 bits.
Line-buffer macro ``k`` holds lane ``k``'s quarter of both buffers: the line
with line number ``L`` goes to buffer ``L[0]``, at words ``128*L[0] + w``
for ``w`` from 0 to 119.

- Slice ``k`` watches lane ``k``'s link words. A marker begins line ``L``
  on that lane, and the slice writes the next 120 data words (``lk_valid``
  with ``lk_k`` 0) to its own macro. Other words inside the payload are
  skipped. A new marker restarts the slice. The slice writes nothing to a
  buffer that is waiting to be read or being read.
- A lane is in time when its marker comes at most ``SKEW_WINDOW`` cycles
  after the first lane's, and a line is complete in time when its last word
  is written at most 139 cycles after the first marker. Data words with
  ``lk_err`` count as data.
- Deskew has one tracker per buffer, which is busy only while it collects
  a line. A marker of line ``L`` on any lane, with tracker ``L[0]`` not
  busy, starts that tracker for ``L`` and a count of cycles from the first
  lane's marker, and the line is collected from the next cycle. A marker
  word with ``lk_err`` (a K28.5 received from the wrong disparity column,
  say) still begins a line. The line is complete when all four lanes have
  begun it and finished their 120 words. It is abandoned when a lane drops
  ``lk_aligned`` during it, when a lane has not begun it more than
  ``SKEW_WINDOW`` cycles after the first lane did, when it is not complete
  139 cycles after the first lane began, or when it begins while its buffer
  is waiting to be read or being read, or when a lane that has begun it
  sends another marker for the same buffer. That marker begins no line
  itself.
- A lane with ``lk_aligned`` low while a line is being collected abandons
  it, even if that lane never began it. This includes the cycle of the
  line's last data word, but not the cycle of its first marker. Markers of
  a line that has completed or been abandoned are absorbed for 139 cycles
  after its first marker, so each line counts once, while a marker of
  another line number begins that line. A marker for a tracker that is busy
  with another line number is otherwise ignored. An abandoned line is
  counted in ``ABANDON_COUNT``, raises the event ``line_abandon``, frees its
  tracker, and never reaches ``ol_``.
- The read controller reads a complete line from all four macros at one
  address, 128 bits a cycle, for 120 cycles, in the order in which lines
  complete, back to back where two wait (buffer 0 first when both complete
  together). Because it starts only once every lane has finished, no part of
  an abandoned line ever leaves. ``ol_sol`` marks the first word and
  ``ol_valid`` every word, and ``ol_data[32k+31:32k]`` carries lane
  ``k``'s quarter. Between lines ``ol_valid`` is 0 and ``ol_data`` holds
  its last word.

With lines every 139 cycles a line completes at most 139 cycles after its
first marker, so its read ends about 262 cycles after that marker, before
the line two later (same buffer) begins at 278 cycles.

The line path (slices, read controller, the four macros and the ``ol_``
registers) has its own root clock gate, open while ``CTRL.line_en`` is 1 and
``CTRL.standby`` is 0. This gate and the eye-scan engine's also stay open
while the master reset is asserted, so that every flop behind them is
clocked with its reset low. ``line_sent`` is reported when a line's read
starts. The gate should only be closed between lines, because the ``ol_``
registers hold whatever they carry when it closes.

Blanking standby
~~~~~~~~~~~~~~~~

Standby parks the lanes (their root gates closed, codes held) and closes
the line gate. The eye-scan engine's gate follows the engine alone, so a
scan or clear under way when standby is set runs to its end, and the
scanned lane is parked after it. A parked lane holds every output, so
``lk_aligned`` and the ``sts_`` fields keep the values they had when the gate
closed. On release the sequencer moves the lane to ``ALIGN``. A lane whose
alignment still holds goes straight on to ``READY``, and one whose alignment
was lost drops ``lk_aligned`` after four error words and searches again. A
lane that was not aligned when it was parked may first align on the words
that it held when parked, and if the stream moved in the meantime it loses
that alignment again after four error words (``lane_lost``) and searches
again. What stays on is the trunk of the clock tree,
the divider, the register file, the sequencer, the reset synchronizers and
the lane interface registers, of which only the link-word registers and
the flags load in every cycle since release 1.2. Its standard-cell power must be at most 15%
of the sustained workload's.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - count
     - role
   * - ``u_lane*/u_stats/u_ram``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.1 x 416.5 um) at 16
       classes, ``sky130_sram_1kbyte_1rw1r_32x256_8`` at 8
     - 1 per lane
     - eye statistics
   * - ``u_linebuf0`` .. ``u_linebuf3``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8`` (479.8 x 397.5 um)
     - 4
     - line double buffer

Port 0 (read-write) has its pins on the macro's bottom and left edges. Port
1 (read) has ``dout1`` and ``clk1`` on the top edge and its address split
between the right edge and the east end of the bottom edge, except that the
256-word macro has ``addr1[0]`` on its top edge, between ``dout1[31]`` and
``clk1``. The macros
return read data after the falling edge of the clock, so every read is
registered at the next rising edge. Their views are typical-only, so every
figure on a macro path is an estimate. Every macro and clock gate sits
behind a wrapper in ``rtl/lib``.

The statistics wrapper ``stats_ram`` picks its macro from its address width
(9 bits for 512 words, 8 for 256) in a generate block whose two branches
share the name ``g_macro``. The macro is thus
``u_stats/u_ram/g_macro.u_ram`` in either partition, where release 2.2's
netlist has ``u_stats/u_ram/u_ram``.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

At about 12 um2 a cell after scan, a lane's 16,000 cells take 190,000 um2,
and the clock tree and repair add about 8%. Taps add about 11,000 um2. With
the statistics macro's 284,500 um2, 50% utilization (final cells, taps and
macro over the core) gives about 1,010,000 um2, which at 2:1 is about
1,420 x 710 um.

That first estimate was corrected at the first synthesis, with ``N_CLASSES``
at 16, its largest value: a lane is 9,161 cells, not 16,000. The outline was
then fixed at RTL freeze from the routed partition of run pass-2, whose
cells after layout (clock tree and repair included) take 121,579 um2:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells after layout
     - 121,579
   * - taps
     - 7,782
   * - statistics macro
     - 284,538
   * - sum
     - 413,899
   * - core at 50% utilization
     - 827,798

At 2:1 that is 1,287 x 643 um. The core is rounded up to whole placement
sites and rows, 2,814 sites by 238 rows, which is 1,294.44 x 647.36 um
(837,969 um2, 49.4% used), and an even site count keeps the die on whole
met4 pitches. With the core margins of 1.84 um and 2.72 um the die is
1,298.12 x 652.80 um, or 847,413 um2. The specification's limit holds the
die area of the partition at 850,000 um2 or less from the freeze on.

This outline is the 16-class partition's. The eight-class partition holds
the smaller macro (190,721 um2) and has no layout plan yet.

- Front-end pins lie on the south edge, every other pin on the north edge,
  and ``clk`` at the middle of the north edge.
- The adaptation and timing units are placed freely. Held in a band along
  the south edge over the ``fe_`` pins, they cost 0.5 ns of slack and 30%
  more wire at global route (run record lane-band), because their widest
  nets go to the statistics unit and to the north-side ``cfg_`` and
  ``sts_`` pins, not to the ``fe_`` pins. Inside the partition the ``fe_``
  paths keep at least 1.7 ns of slack at 90 MHz, although the ``fe_``
  output registers sit about 1 mm from their pins.
- The statistics macro stands in the north-east part, in R0, with channels
  of at least 40 um on every side, since all four of its edges carry pins.
- The link unit sits north-west under the ``lk_`` pins.

Top outline
~~~~~~~~~~~

The core is exactly the row of four partitions with their channels. With
the frozen partition (1,298.12 um wide) and channels of 29.44 um the row is
4 x 1,298.12 + 3 x 29.44 = 5,280.80 um long, and the 4:1 core is 5,280.80 x
1,321.92 um (486 rows). The die, with the same margins, is 5,284.48 x
1,327.36 um, or 7,014,407 um2, which the specification's limit holds at
7,050,000 um2 or less from the freeze on. The height leaves, above the
partition row and its 20 um strip, 649 um for the lane interface banks, the
line slices, the line-buffer macros (397.5 um tall) and the ``ol_`` output
registers.

::

   north: ol_ quarter 0 | ol_ quarter 1 | ol_ quarter 2 | ol_ quarter 3
   W  regfile  [linebuf0]     [linebuf1]  ctl  [linebuf2]     [linebuf3]
   AXI seq/es   slice 0        slice 1   deskew  slice 2       slice 3
      lane regs 0            lane regs 1        lane regs 2    lane regs 3
      [ u_lane0 ]  30  [ u_lane1 ]  30  [ u_lane2 ]  30  [ u_lane3 ]
      ------------------ fe_ port buffer rows (20 um) -----------------
   south: fe_ lane 0 |  fe_ lane 1  clk  fe_ lane 2 |  fe_ lane 3

- The partitions stand 20 um above the core's south edge. That strip holds
  rows for the top's ``fe_`` port buffers.
- Line-buffer macro ``k`` is centred over lane ``k`` in R0, with its write
  port facing the lane and its read port facing its ``ol_`` pins, and the
  ``ol_`` output registers between it and the north edge.
- Each lane interface bank ``u_lane_if<k>`` is held in a strip over
  ``u_lane<k>``, as wide as that lane's north pins plus 20 um on each side
  and as tall as the area of its registers and gates at 50% fill (6 rows
  since release 1.2), starting 3 rows above
  the partition so that the clock branches keep their rows. Each register
  starts over its own lane pin, so the hop from a bank to its lane is about
  20 um (at most 90 um) and takes at most 1.3 ns at ss, against the
  2.778 ns that the partition set leaves outside. Placed freely, the banks slid
  toward the register file, up to 2.8 mm from their pins, and ``u_lane2``'s
  north inputs took 3.34 ns in pass-2 (run record top-banks).
- The register file, sequencer and eye-scan engine are placed freely. Held
  in the north-west beside the AXI pins they congested the routes to the
  four lanes, and the placer puts them above ``u_lane1``.

Derivative outlines
~~~~~~~~~~~~~~~~~~~

The derivative's outlines are derived in the same way from its own cells
and macro (Eight-class derivative).

Clock tree and power grid
-------------------------

The ``clk`` pin is at the south centre, in the channel between ``u_lane1``
and ``u_lane2``. The trunk rises on met3 and met4 in that channel to an H of
seven buffers that reaches the four partition clock pins, which must match
within 0.1 ns. Insertion budgets at the slow corner are 2.3 ns from the
``clk`` pin to each partition pin, 3.5 ns inside a partition including its
root gate, and 6.0 ns to any flop or macro. The top's own sinks are balanced
to the partitions' mean register arrival, and skew over every flop and macro
of the flat design is at most 0.8 ns.

- The H runs on met5 in the band between the partitions' north edge and the
  first met5 strap, where met5 is nearly free. Routed on met3 it shared that
  band with the lane interface nets and the via stacks of the met4 straps,
  and the branch that runs beside another one over each pair of partitions
  changed tracks about fifty times, which spread the pins by 0.169 ns in
  pass-2.
- The top's met5 tracks are laid in step with its straps, because the
  branch keep-outs in the band count on it. On the platform's tracks, 1.02
  um off the straps, the first layout of release 2.1 took the branches onto
  met4 and spread the pins to 0.087 ns (``runs/spares-2.1.rst``).
- The pair buffers stand just outside the channels, because a channel's
  met5 strap leaves a single met5 track there, and the east half is the
  mirror of the west. The H's buffers are fixed before legalization.
- Placement estimates give the H about a third less capacitance than
  extraction finds beside the met5 straps, and the top's own trees, which
  span the die, gain more still once routed. On the top of release 3.0 the
  routed pins came 0.10 ns later than the clock stage saw and the top's
  trees 0.23 to 0.33 ns, so the trees are balanced to the partitions' mean
  register arrival less a route lead of 0.1 ns. The H is delayed only where
  a top tree comes later than that (``runs/top-3.0.rst``).
- The three rows between each partition and its bank are kept from the
  tree builder while it builds and balances the top's trees. Extraction
  finds about 40% more capacitance than the estimate on a clock net laid
  there, against about 5% above the banks, and branches of the core tree
  laid there came up to 0.45 ns late after routing.
- The three root gates stand on the trunk. The gates of the register groups
  (Clock gates of register groups) are sinks of the tree that clocks them,
  and their own trees are built first, so that the trees above are
  balanced to the registers behind each gate.
- The 16-class top's trees are built from ``clkbuf_4``, ``clkbuf_8`` and
  ``clkbuf_16``, so that each buffer is sized by its load. With
  ``clkbuf_16`` alone the top's own power reached 13.588 mW in the first
  layout of release 3.1, over its 13.5 mW goal, and 12.484 mW with the
  three sizes. The derivative's top keeps ``clkbuf_16`` alone, because its
  trees with the smaller cells came later than its partitions and the H's
  delay cell that followed cost the ``fe_`` inputs their budget
  (``runs/release-3.1.rst``).

.. list-table:: Partition clock pin arrival from the ``clk`` pin, run release-2.1
   :header-rows: 1

   * - corner
     - earliest to latest pin
   * - ss 1.60 V 100 C
     - 1.808 to 1.812 ns
   * - tt 1.80 V 25 C
     - 1.013 to 1.018 ns
   * - ff 1.95 V -40 C
     - 0.707 to 0.709 ns

The ss and ff rows come from the project's clock check on sign-off's
parasitics, and the tt row from the layout's clock report on the router's
own extraction. The latest pin at ss leaves 0.49 ns of the 2.3 ns that the
partition set takes as its clock latency.

Each partition has met1 rails, met4 straps and met5 straps over its whole
outline, because the statistics macro's ring can only be reached from met5.
Its supply pins are the met5 straps, and its signals stay on met1 to met4.
The top adds met1 rails and met4 straps in its own area and met5 straps that
reach the line-buffer macros' rings and join the partitions' met5 pins on
the same tracks. The 3% static drop per rail is split as 1.0% inside a
partition and 2.0% in the top, each at 3 mW per SRAM.

Spare cells
-----------

From release 2.1 both levels carry spare cells in their base layers, so that
a later logic change can be made in metal alone. Every spare has its inputs
tied low and its outputs free, and none is on a clock tree or a scan chain
until a change puts it to use.

Cluster
~~~~~~~

A likely change in this design is a register field or status bit with its
enable, a sign or qualifier on an existing term, or a counter or compare
widened by a bit. Each cluster holds one cell of every kind that such a
change needs, at a drive strength that can take a local net:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - area (um2)
     - use
   * - register bit
     - ``sdfrtp_2``
     - 32.53
     - the design's own scan flop with asynchronous reset
   * - 2:1 mux
     - ``mux2_2``
     - 11.26
     - enable, hold or select
   * - NAND2
     - ``nand2_2``
     - 6.26
     - decode, carry, qualifier
   * - NOR2
     - ``nor2_2``
     - 6.26
     - decode, qualifier
   * - inverter
     - ``inv_2``
     - 3.75
     - polarity
   * - XOR2
     - ``xor2_2``
     - 16.27
     - counter and compare bits
   * - buffer
     - ``buf_4``
     - 7.51
     - a longer wire or a larger load
   * - antenna diode
     - ``diode_2``
     - 2.50
     - a gate input at the end of a long new wire
   * - tie
     - ``conb_1``
     - 3.75
     - holds the cluster's inputs low; its high output serves a new constant

One cluster takes 90.09 um2 in two rows about 20 um wide. Its tie cell drives
every input of the cluster, the diode's included, so using a spare means
cutting that input from the tie net and wiring it to the change. The gates,
the diode, the tie cell and the tie net are dont_touch from the start, so
repair neither resizes, removes nor buffers them. The flop is left free until
the clock tree stands, because the tree builder stops on a dont_touch flop,
and is dont_touch from then on, since setup repair at the top resized it.

Reach
~~~~~

A change that uses a spare routes a wire from a driver near the registers
involved to the cluster and another back. ``scripts/spare_reach.tcl`` times
such a detour at ss on wires estimated from the slow extraction rules: a
register driving an existing ``nand2_1``, a wire to the spare, the spare, and
a wire of the same length back to a register. The delay is taken against the
same path with no spare, so it holds the spare's own delay.

.. list-table:: Detour through a spare at ss, against its one-way length
   :header-rows: 1

   * - length
     - added delay, worst kind
     - worst slew
   * - 150 um
     - 0.928 ns (mux2)
     - 0.412 ns (xor2)
   * - 200 um
     - 1.076 ns (mux2)
     - 0.499 ns (xor2)
   * - 250 um
     - 1.208 ns (mux2)
     - 0.582 ns (xor2)
   * - 300 um
     - 1.338 ns (mux2)
     - 0.677 ns (xor2)

The reach D of a level is the longest detour that meets two bounds. The slew
stays under 0.6 ns, which is the 0.75 ns limit of the constraints less the
20% that the layout keeps in hand for estimates. The added delay fits in the
setup slack that 90% of the level's registers had in release 2.0, less
0.4 ns for routing detours and the 5% derate. ``scripts/endpoint_slack.tcl``
gives that slack on the placement estimates of each routed level: 1.384 ns
in the partition and 2.893 ns in the top.

.. list-table::
   :header-rows: 1

   * - level
     - delay bound
     - slew bound
     - D
     - placed for
   * - ``rx_lane``
     - 0.984 ns, 150 um
     - 250 um
     - 150 um
     - 125 um
   * - ``nene_rx``
     - 2.493 ns, over 400 um
     - 250 um
     - 250 um
     - 225 um

D is measured along x plus y from a register's centre to the centre of a
full cluster. Clusters are placed for a reach 25 um shorter, which keeps
room for legalization.

The table assumes an existing driver of ``nand2_1`` strength. Weaker ones,
such as ``nor2_1``, ``xor2_1`` or ``o21ai_0``, reach the 0.6 ns slew at about
156, 124 and 52 um. A change that must tap such a driver takes a cluster
within that distance, or buffers the net first with the spare buffer of the
nearest cluster and counts that detour too.

Count and area
~~~~~~~~~~~~~~

Clusters go where the registers are. A cluster is put for the register that
lies farthest from every cluster, at the free spot nearest to the middle of
the uncovered registers around it, until every register lies within the
placed-for reach of one. So the count follows from D and the spread of each
level's registers over its standard-cell area, and is then held to between
1.5% and 3% of the level's release 2.0 cell area:

.. list-table:: Spares of run release-2.1
   :header-rows: 1

   * - level
     - clusters
     - area
     - share of release 2.0 cells
   * - ``nene_rx``
     - 39
     - 3,513 um2
     - 2.43% of 144,825 um2
   * - ``rx_lane``
     - 25
     - 2,252 um2
     - 1.84% of 122,640 um2

The partition's 25 clusters appear in all four instances, 100 in the chip.
The count moves with the placement: the top had 36 and 37 clusters on
trial layouts with other partition views.

Placement
~~~~~~~~~

Spares are created after global placement and before scan stitching, and
legalized with the rest of the cells. The areas are found by query:

- In the partition, the core less the statistics macro and its 40 um halo.
- In the top, the core above the partition row and the three clock rows over
  it, which leaves out the ``fe_`` port-buffer strip, the partitions and
  their channels, the H band and the bank strips' clock rows, less each
  line-buffer macro and its 40 um halo.

The placer keeps every cell out of a region that is not a member of it. A
cluster that falls in a region (a bank strip, the scan retiming strip, a
band of read-data registers) therefore joins it, since the registers there
need spares too. The tie cells of the top are split per load before the
spares are made, so every spare keeps its cluster's own tie cell.

Clock and scan
~~~~~~~~~~~~~~

A spare flop stays off the clock tree and out of the chains. As a sink of
the tree, each of the top's 39 and the partitions' 100 flops would be clocked
in every cycle, in standby too where it hangs on the trunk, for a register
that may never be used. A change that uses one wires its clock pin to the
nearest leaf net of the clock it joins, and that change's sign-off times the
leaf again. On a chain, a spare would fix the chain's order by its place,
and a change would rewire its scan pins anyway. A spare flop put to use
joins no chain, which the change's record must state as lost coverage. Its
scan enable and scan data are then free, and the change may use the scan mux
as a 2:1 select in front of the flop. Its reset pin is tied low like its
other inputs, so an unused spare flop is held at 0. The project's clock
check leaves unused spare flops out of its sinks and counts them, and
counts the ones that a change names as sinks of their clock.

Later changes
~~~~~~~~~~~~~

A change made in metal alone touches wires and vias only: met1 to met4 and
mcon to via3 in the partition, and met1 to met5 and mcon to via4 in the top.
At the top it keeps off met5 in the band between the partitions' north edge
and the first met5 strap, where the clock H runs, and reruns the clock
check, since a neighbour there moves the partition pins apart. li1 is the
cells' own layer, and the flow routes no signal on it. Such a change has its
own sign-off configuration whose ``[frozen]`` table keeps ``base_layers``
against the routed database of the release it changes. A long new wire into
a spare's input gets the cluster's diode, since no cell can be added.

Checks
~~~~~~

``scripts/check_spares.tcl`` runs on each level at placement (in CI, on the
scan-stitched database) and on the final layout (in ``make signoff``). It
reports the spares by kind, their area and share, the cell area with and
without them, and the worst and 95th-percentile distance from a register to
a full cluster. It fails on an incomplete or resized cluster, a spare input
that is not on its tie net or an output with a load, a gate, diode, tie
cell or tie net that is not dont_touch, an area outside the band, a cell area over the
goal with the spares (136,300 um2 in the partition, 150,900 um2 in the top)
or without them (132,700 and 146,600 um2), a register farther than D, and,
on the final layout, a spare list that differs from the one at placement or
a wire or patch on li1. A later change names the spares that it used, which
are then left out of the tie check and no longer count as a full cluster.

Timing-unlock interrupt
-----------------------

``IRQ_STATUS[4]`` (``timing_unlock``) tells software that a lane in
``READY`` has lost its timing lock (interface document, Timing unlock).
Each lane has a flop ``lock_armed`` in the sequencer that holds, for the
cycle after, whether the lane was ``READY`` with its lock set. The event is
an armed lane whose lock now reads 0. It goes through an ``event_held`` bit
like the other events, so ``IRQ_STATUS[4]`` is set at the first ``axi_clk``
edge after U+1, where U is the edge at which the lock falls. Arming in the
sequencer costs one flop a lane. Taking the lock from the partition pin
instead, one cycle ahead of the bank's copy, would save those flops, but
the pin's driver is weak and it lies far from the register file.

Release 2.2 made the change in metal alone on release 2.1's spares, with the
RTL change as a patch (``runs/eco-2.2.rst``). Release 3.0 takes it into the
RTL, so both products lay it out with their own cells and keep every spare
free.

Budgets
-------

The partition constraint set is one SDC for every instance. Every north-side
port meets a top register within about 200 um, so all four contexts see the
same short hop.

.. list-table:: Partition budget set v1
   :header-rows: 1

   * - ports
     - outside delay
     - derivation
   * - ``fe_`` inputs and outputs
     - 6.0 ns
     - the top's 5.3 ns plus 0.7 ns for its port buffer and the wire across
       the 20 um strip
   * - north inputs and outputs
     - 5.333 ns
     - 40% of the period for the top's register and the hop
   * - clock latency at ``clk``
     - 2.3 ns
     - the top's trunk to the partition pin

Port delays count from the mean clock arrival at the registers, so the front
end and the output latches must be clocked at the block's mean register
clock arrival, which the integration notes give per corner. The set is
checked against flat timing of all four instances with extracted parasitics,
revised once, and then held with no per-instance exceptions.

Set v1 was checked against the flat timing of run pass-1 by
``scripts/port_budgets.tcl``, which reads, for each group of ports, the
budget plus the slack that the worst of the four instances loses against the
partition alone. That is the outside delay the top really takes.

.. list-table:: Outside delay taken by the top, run pass-1, ss corner
   :header-rows: 1

   * - ports
     - set v1
     - taken (worst instance)
     - set v2
     - reason
   * - ``fe_`` inputs
     - 6.0 ns
     - 5.71 ns (``u_lane2``)
     - 6.0 ns
     - holds
   * - ``fe_`` outputs
     - 6.0 ns
     - 5.95 ns (``u_lane1``)
     - 6.0 ns
     - holds
   * - north inputs
     - 5.333 ns
     - 2.75 ns (``u_lane3``)
     - 3.333 ns
     - the lane interface registers sit next to each lane, so 0.58 ns of
       margin is kept and the rest is given to the partition
   * - north outputs
     - 5.333 ns
     - 2.36 ns (``u_lane3``)
     - 3.333 ns
     - as the inputs
   * - ``scan_in``
     - 5.333 ns
     - 9.94 ns (``u_lane3``)
     - 10.0 ns
     - the scan ports run from the west edge to each lane with no top
       register, so ``u_lane3``'s cross the whole die
   * - ``scan_out``
     - 5.333 ns
     - 9.21 ns (``u_lane3``)
     - 10.0 ns
     - as ``scan_in``

Set v1 is kept as ``constraints/budgets/rx_lane.func.v1.sdc``, and set v2 is
``constraints/rx_lane.func.sdc``, which is now held. On the release layout,
with the banks over their lanes and the scan chains retimed at the top, the
top takes 5.886 and 5.769 ns on the ``fe_`` inputs and outputs, 1.229 and
1.393 ns on the north ports, and 0.989 and 1.730 ns on the scan ports.

Set v3, for the 90 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Set v3 was written once from the flat timing of release 1.2 (run
release-1.2), for a period of 11.111 ns, and is
``constraints/rx_lane.func.sdc``. Set v2 is kept as
``constraints/budgets/rx_lane.func.v2.sdc``.

.. list-table:: Partition budget set v3
   :header-rows: 1

   * - ports
     - set v2
     - taken by the top, release 1.2
     - set v3
     - reason
   * - ``fe_`` inputs
     - 6.0 ns
     - 5.906 ns (``u_lane2``)
     - 6.0 ns
     - the specification gives 5.3 ns in ns, so the top's 0.7 ns stands
   * - ``fe_`` outputs
     - 6.0 ns
     - 5.737 ns (``u_lane3``)
     - 6.0 ns
     - as the inputs
   * - north inputs
     - 3.333 ns
     - 1.207 ns (``u_lane2``)
     - 2.778 ns
     - set v2 scaled with the period, which keeps 1.57 ns over what the
       top took
   * - north outputs
     - 3.333 ns
     - 1.004 ns (``u_lane1``)
     - 2.778 ns
     - as the inputs
   * - ``scan_in`` in ``func``
     - 10.0 ns
     - 1.175 ns (``u_lane2``)
     - 7.5 ns
     - derived afresh, since the retiming flops now stand beside the
       west-edge scan ports: the hop from them to a lane took 6.35 ns
       (``u_lane2``) in the grade's first trial layout
   * - ``scan_out`` in ``func``
     - 10.0 ns
     - 0.451 ns (``u_lane0``)
     - 7.5 ns
     - as ``scan_in`` (4.32 ns in the trial, ``u_lane3``)
   * - every port in ``shift``
     - 16.0 ns
     -
     - 16.0 ns
     - the shift period stays 40 ns
   * - clock latency at ``clk``
     - 2.3 ns
     -
     - 2.3 ns
     - the insertion budget is given in ns

The set is checked against flat timing of all four instances on the grade's
layouts by ``scripts/port_budgets.tcl``, revised once at most, and then held.
On the release layout of the grade the top takes 5.791 and 5.658 ns on the
``fe_`` inputs and outputs, 1.257 and 0.738 ns on the north ports and 6.784
and 5.295 ns on the scan ports, so set v3 holds unrevised
(``runs/budgets-2.0.rst``). The worst setup slack is +1.138 ns in the
partition, +1.034 ns in the top and +0.475 ns flat, all at ss. On the
layout of release 2.1, with its spares (run release-2.1), the top takes
5.831 and 5.701 ns on the ``fe_`` ports, 1.181 and 0.798 ns on the north
ports and 5.716 and 5.147 ns on the scan ports, and the worst setup slack
is +1.486 ns in the partition, +1.482 ns in the top and +1.176 ns flat.

Eight-class derivative
----------------------

The derivative (Class count) puts each lane's 256 statistics words into the
line buffers' macro ``sky130_sram_1kbyte_1rw1r_32x256_8`` (479.8 x 397.5
um, 190,713 um2) in place of the 512-word one (683.1 x 416.5 um, 284,538
um2), so both levels shrink. Its clocks, grade, modes, pins, instance names
and the floorplan's arrangement are those of the 16-class product. Each
level's own sizes, macro names and counts stand in its setup file under
``flow/``, and the stage scripts are shared.

Derivative partition outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We size ``rx_lane_c8`` as ``rx_lane`` was sized, from the cells it will have
after layout. Synthesis gives 8,002 cells and 79,835
um2 of standard cells, against 9,615 and 97,126 um2 for
``rx_lane``, whose routed layout of release 2.2 holds 127,206 um2. The
class counters and the hit sums are what shrink. Scaling the routed area by
the same ratio (clock tree, repair and spares grow with the logic) gives
104,561 um2, which we round up to 105,000 um2:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells after layout, spares included
     - 105,000
   * - statistics macro
     - 190,713
   * - taps, 0.93% of the core as in ``rx_lane``
     - 5,605
   * - sum
     - 301,318
   * - core at 50% utilization
     - 602,636

At 2:1 that is 1,098 x 549 um. The die cannot take that size exactly,
because the top joins the partitions on its own strap pitches:

- Its met5 straps are laid at 27.2 um from the partitions' own, and the
  clock H runs on met5 in the band between the partition row and the first
  full-width strap above it. That band keeps its 16.32 um only when the
  partition's die height is a whole number of met5 pitches, as
  ``rx_lane``'s 652.80 um is (24 pitches). At 554.88 um (20.4 pitches) the
  first strap lies 4.64 um above the row, and the band holds no free met5
  track (review finding R30-2).
- Its met4 straps are laid at 27.6 um, and the met5 pieces in each channel
  must land on a met4 strap at least 3.2 um from either partition. With a
  die width of a whole number of met4 pitches plus 0.92 um, as ``rx_lane``'s
  1,298.12 um is, the straps fall differently in each channel. At 1,102.16
  um the lane pitch is exactly 41 met4 pitches, every channel's VDD strap
  lies 1.04 um from a partition, and no partition's VDD pin is joined
  (review finding R30-1).

So the die is 40 met4 pitches plus 0.92 um wide and 20 met5 pitches tall,
1,104.92 x 544.00 um (601,076 um2), and the core is 2,394 sites by 198
rows, 1,101.24 x 538.56 um (593,084 um2). The estimate above, with taps at
0.93% of this core (5,508 um2), uses 50.8% of it, within the 45% to 52%
that the partition may take, and the die is 2.03:1. The neighbouring sizes
on both pitches miss either the shape or the use: 1,077.68 x 544.00 um is
2:1 at 52.1%, and 1,132.52 x 571.20 um is 2:1 at 47.2%. The die is under
the specification's ceiling of 700,000 um2, and it becomes the partition's
``die_area_um2`` goal at the derivative's RTL freeze.

- Pins are placed as in ``rx_lane``: ``fe_`` on the south edge, every other
  pin on the north edge in the same order, ``clk`` at the middle of the
  north edge, and ``es_rd_data`` straight above the macro's ``dout1`` pins.
- The statistics macro stands in the north-east in R0, for the same data
  flow: the sweep reads on port 1 (``dout1``, ``clk1`` and ``addr1[0]`` on
  the top edge, the rest of the read address on the east edge and the east
  end of the bottom edge) and writes
  on port 0 (bottom and west edges) from the statistics unit to its south
  and west, and the readout data leaves north to the ``es_`` pins. Its
  channels are the 40 um halo on every side, the east channel equals the
  halo, and a band of 6 rows above the north halo takes the read data
  registers, as in ``rx_lane``. With the top edge on the 6.9 um row grid
  the macro spans y = 86.3 to 483.8 um, which leaves 16 rows under its
  south halo and a region 541 um wide to its west for the adaptation,
  timing and link units.
- The macro's supply ring (met4 bars east and west, met3 bars north and
  south, inside its outline) is reached as in ``rx_lane``: the partition's
  met5 straps cross the macro at the 27.2 um pitch and drop to its met4
  bars. Its supply pins are those met5 straps, and its signals stay on met1
  to met4.
- Spares follow the partition's rules: every register within 150 um of a
  full cluster, and an area between 1.5% and 3% of the level's cell area.
- Static drop inside the partition is held to 1.0% at 3 mW per SRAM. The
  partition is smaller and carries the same straps, so its drop is expected
  below ``rx_lane``'s.

Derivative top outline
~~~~~~~~~~~~~~~~~~~~~~

The row of four partitions with their channels sets the width: 4 x
1,104.92 + 3 x 29.44 = 4,508.00 um. The top's own cells and macros set the
height. Above the partition row, ``nene_rx`` spends 239 rows (650.08 um) on
the lane interface banks with the clock rows under them, the line slices,
deskew and read controller, the line-buffer macros (397.5 um tall with
their 40 um halos) and the band of read-data and ``ol_`` registers under
the north edge. The derivative's top holds the same cells and the same
four macros, so it keeps those 239 rows and their arrangement. With the 7
rows of the ``fe_`` port-buffer strip and the partition's 200 rows, the
core is 446 rows, 4,508.00 x 1,213.12 um (3.72:1, where the specification
asks for about 4:1 and the partition row and the macro stack leave no
choice), and the die is 4,511.68 x 1,218.56 um, or 5,497,753 um2, under
the ceiling of 6,400,000 um2. The
standard-cell area over the row is then 1,861,000 um2 beside the macros and
their halos, for about 146,000 um2 of the top's cells, so the height is
held by the macro stack and not by the logic.

The clock H keeps its form at the new partition pitch of 1,134.36 um: the
trunk rises in the channel between ``u_lane1`` and ``u_lane2`` and branches
on met5 to the four partition pins, which must match within 0.1 ns. Its
outer arms are about 290 um and its inner ones about 100 um shorter than in
``nene_rx``, so the 2.3 ns budget to
the partition pins, the 3.5 ns inside a partition and the 6.0 ns to any
sink hold with more margin. The top's grid is that of ``nene_rx``, with its
met5 straps at the partitions' pitch, and static drop is held to 2.0%.
Spares follow the top's rules, every register within 250 um of a full
cluster.

Derivative budgets
~~~~~~~~~~~~~~~~~~

The partition set of ``rx_lane_c8`` is derived from set v3, and is
``constraints/rx_lane_c8.func.sdc``.

.. list-table:: Budget set c8-v1
   :header-rows: 1

   * - ports
     - set v3
     - set c8-v1
     - reason
   * - ``fe_`` inputs and outputs
     - 6.0 ns
     - 6.0 ns
     - the specification's 5.3 ns and the 0.7 ns of the strip's port
       buffer, which are the same at both class counts
   * - north inputs and outputs
     - 2.778 ns
     - 2.778 ns
     - each bank stays over its own lane's pins, so the hop is the same
   * - ``scan_in`` and ``scan_out`` in ``func``
     - 7.5 ns
     - 7.5 ns
     - the retiming flops stay at the west edge, and the farthest
       partition's scan pins lie about 3,950 um from them against 4,630
       um in ``nene_rx``
   * - every port in ``shift``
     - 16.0 ns
     - 16.0 ns
     - the shift period stays 40 ns
   * - clock latency at ``clk``
     - 2.3 ns
     - 2.3 ns
     - the insertion budget is given in ns, and the H is shorter

The set is checked against flat timing of the four instances with extracted
parasitics by ``scripts/port_budgets.tcl``, revised once at most, and then
held with no per-instance exception. Both sets stay in the repository with
the reason for each change.

Derivative goals
~~~~~~~~~~~~~~~~

- ``die_area_um2``: 601,076 um2 for ``rx_lane_c8`` and 5,497,753 um2 for
  ``nene_rx_c8``, from the outlines above.
- ``period_ns``: 11.111 ns at both levels.
- ``cell_area_um2``: each level's cell area on its first routed layout plus
  5%, the margin that the grade gave the top for its sizing. The first
  layouts (run c8-1) hold 103,811 and 139,669 um2, so the goals are 109,000
  um2 for the partition and 146,700 um2 for the top. The spare check holds
  the cells without the spares to these less the band's top, 105,850 and
  142,320 um2. The bands come from the estimates, 105,000 um2 for the
  partition and the 16-class top's 146,000 um2 for the top, whose synthesis
  has 6,195 cells against 6,203.
- The top's own power at the workload, the partitions and line buffers
  aside: at most 13.5 mW, the 16-class top's bound. The top's logic, line
  buffers and workload are the same, and only the statistics readout
  window is shorter.
- Blanking standby at most 15% of the workload's standard-cell power, and a
  scan phase error of at most 2 codes, as in ``nene_rx``.
