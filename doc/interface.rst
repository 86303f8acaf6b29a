Nene-RX interface
=================

This document gives what is seen at the ports and registers of both levels,
fully enough to verify from. Every port is synchronous to the rising edge of
``clk`` unless its table says otherwise. The function behind the ports is in
the design plan.

It covers both products of the design plan (Class count): Nene-RX, whose
levels are ``nene_rx`` and ``rx_lane`` with 16 pattern classes a lane, and
the eight-class derivative, ``nene_rx_c8`` and ``rx_lane_c8``. Each level of
the derivative has the ports, pins and behaviour of its 16-class
counterpart, except where a rule below is given in terms of ``N_CLASSES``
(16 or 8) and ``b = log2(N_CLASSES)``. Software reads the class count in
``CLASSES``.

Top ``nene_rx`` ports
---------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - south, centre
     - core clock, 90 MHz
   * - ``rst_n``
     - in
     - 1
     - west
     - master reset, active low, synchronized inside
   * - ``fe_data``
     - in
     - 160
     - south
     - data decisions, lane ``k`` in bits ``40k+39:40k``
   * - ``fe_err``
     - in
     - 160
     - south
     - error-slicer signs, lane ``k`` in bits ``40k+39:40k``
   * - ``fe_dfe_tap``
     - out
     - 120
     - south
     - DFE tap codes, lane ``k`` in bits ``30k+29:30k``, tap ``j`` (1 to 5)
       of a lane in its bits ``6j-1:6j-6``
   * - ``fe_slicer_ref``
     - out
     - 24
     - south
     - error-slicer reference codes, 6 bits a lane
   * - ``fe_ctle``
     - out
     - 16
     - south
     - CTLE codes, 4 bits a lane
   * - ``fe_pi_code``
     - out
     - 28
     - south
     - interpolator codes, 7 bits a lane
   * - ``ol_data``
     - out
     - 128
     - north
     - line word to the output latches, lane ``k``'s quarter in bits
       ``32k+31:32k``
   * - ``ol_valid``
     - out
     - 1
     - north
     - ``ol_data`` carries a line word
   * - ``ol_sol``
     - out
     - 1
     - north
     - first word of a line
   * - ``s_axi_aclk``
     - out
     - 1
     - west
     - forwarded ``axi_clk``, 45 MHz
   * - ``s_axi_aresetn``
     - in
     - 1
     - west
     - AXI reset, active low
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 16
     - west
     - byte addresses; bits 1:0 are ignored
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``,
       ``s_axi_arvalid``, ``s_axi_rready``
     - in
     - 1
     - west
     - AXI4-Lite handshakes
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - west
     - write data and byte strobes
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
       ``s_axi_arready``, ``s_axi_rvalid``
     - out
     - 1
     - west
     - AXI4-Lite handshakes
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2
     - west
     - responses: OKAY 0, SLVERR 2, DECERR 3
   * - ``s_axi_rdata``
     - out
     - 32
     - west
     - read data
   * - ``irq``
     - out
     - 1
     - west
     - any enabled interrupt status bit is set
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - west
     - test controls, 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - west
     - scan chains: bits 3:0 the top's own, bits ``4k+7:4k+4`` those of
       ``u_lane<k>``

All ``s_axi_`` ports are synchronous to ``s_axi_aclk`` except
``s_axi_aresetn``, which may assert at any time and is released inside on
``axi_clk`` by two flops (design plan, Resets). ``rst_n`` is asynchronous.
The ``fe_`` and ``ol_`` ports are timed from the mean clock arrival at the
registers, so the front end and the output latches must be clocked at that
arrival (see the integration notes).

Partition ``rx_lane`` ports
---------------------------

``rx_lane_c8`` has the same ports, with ``es_rd_addr`` 8 bits wide.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, north centre
   * - ``rst_n``
     - in
     - 1
     - the top's registered reset copy, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains
   * - ``fe_data``, ``fe_err``
     - in
     - 40
     - data decisions and error signs, south edge
   * - ``fe_dfe_tap``
     - out
     - 30
     - tap ``j`` in bits ``6j-1:6j-6``, south edge
   * - ``fe_slicer_ref``, ``fe_ctle``, ``fe_pi_code``
     - out
     - 6, 4, 7
     - codes, south edge
   * - ``lk_data``, ``lk_k``
     - out
     - 32, 4
     - link word: byte and K flag of each symbol
   * - ``lk_valid``, ``lk_aligned``, ``lk_err``
     - out
     - 1
     - aligned (both), decode error in the word
   * - ``cfg_dfe_gain``, ``cfg_ctle_gain``, ``cfg_pi_kp``, ``cfg_pi_ki``
     - in
     - 3 each
     - loop gains as shifts
   * - ``cfg_ovr_en``
     - in
     - 8
     - override enables: taps 1 to 5 in bits 4:0, reference 5, CTLE 6,
       interpolator 7
   * - ``cfg_ovr_tap``, ``cfg_ovr_ref``, ``cfg_ovr_ctle``, ``cfg_ovr_pi``
     - in
     - 30, 6, 4, 7
     - override values
   * - ``cfg_descramble_en``
     - in
     - 1
     - descrambler on
   * - ``ctl_park``
     - in
     - 1
     - closes the lane's root clock gate
   * - ``ctl_ctle_en``, ``ctl_dfe_en``, ``ctl_timing_en``, ``ctl_align_en``
     - in
     - 1 each
     - loop and aligner enables from the sequencer
   * - ``es_freeze``
     - in
     - 1
     - freezes the adaptation, the frequency term and the lock window; the
       phase keeps adding the frequency term
   * - ``es_offset``
     - in
     - 7
     - eye-scan phase offset, added modulo 128
   * - ``es_start``, ``es_clear``
     - in
     - 1
     - one-cycle commands
   * - ``es_step``, ``es_dwell``
     - in
     - 5, 16
     - phase step and dwell length, taken with ``es_start``
   * - ``es_busy``, ``es_done``
     - out
     - 1
     - dwell, sweep or clear in progress; one-cycle end
   * - ``es_rd_req``, ``es_rd_addr``
     - in
     - 1, ``5 + b``
     - one-cycle readout request and its word address ``{step, class}``
   * - ``es_rd_valid``, ``es_rd_data``
     - out
     - 1, 32
     - one-cycle readout reply and its data
   * - ``sts_tap``, ``sts_ref``, ``sts_ctle``, ``sts_pi``
     - out
     - 30, 6, 4, 7
     - copies of the ``fe_`` codes
   * - ``sts_freq``
     - out
     - 16
     - bits 23:8 of the frequency accumulator
   * - ``sts_timing_lock``
     - out
     - 1
     - timing loop locked
   * - ``sts_align_offset``
     - out
     - 6
     - word offset found by the aligner
   * - ``sts_err_count``
     - out
     - 16
     - words with a decode error since alignment, saturating

Every input is registered once on arrival and every output leaves a
register, except ``ctl_park``, which goes straight to the root clock gate
(it leaves a register at the top). The registers of the ``cfg_``, ``ctl_``
and ``es_`` inputs reset to 0.

.. list-table:: Partition timing
   :header-rows: 1

   * - event
     - timing
   * - codes
     - leave after edge 6 of the loop pipeline. Freeze, enables and gains act
       on the accumulator update at edge 4 as they are at the pins in the
       cycle that starts two edges before that edge, and overrides and
       ``es_offset`` on the stage-5 register as they are at the pins in the
       cycle that starts two edges before edge 5.
   * - link word
     - the word from the window {word n, word n-1} leaves after edge 5,
       counting the capture of word n as edge 1. With offset ``p`` its bits
       are word n-1 bits 39 to ``p`` followed by word n bits ``p-1`` to 0.
   * - dwell
     - with ``es_start`` at the pin in cycle T0, the dwell counts the words at
       the ``fe_`` pins in cycles T0+1 to T0+``es_dwell``. ``es_busy`` rises
       two edges after the command is at the pin and falls in the cycle in
       which ``es_done`` is high.
   * - readout
     - ``es_rd_valid`` rises after the fourth edge that follows the edge
       registering ``es_rd_req``, when port 1 is free. ``es_rd_data`` holds
       the last reply.

Further partition rules:

- ``es_clear`` wins over an ``es_start`` in the same cycle. A readout is
  served during a dwell (with the value from before that dwell's sweep)
  and waits only for a sweep or a clear.
- ``es_rd_addr`` is taken in the cycle of ``es_rd_req`` and need not be held
  while the readout waits for port 1. One readout is outstanding at a time,
  so a new request must not be sent before the reply.
- The fourth error word that ends alignment still leaves with
  ``lk_aligned`` and ``lk_err`` at 1. The two words behind it are dropped
  and the search starts again on the next word. ``lk_err`` is only set on
  aligned words, and ``lk_data`` and ``lk_k`` are free while ``lk_valid`` is
  0. ``lk_k`` marks the special code groups (K28.0 to K28.7, K23.7, K27.7,
  K29.7 and K30.7) from either disparity column and no other symbol, and the
  byte of an invalid symbol is free. A K28.5 with a disparity error still
  restarts the scrambler, and the scrambler keeps stepping while
  descrambling is off.
- ``sts_err_count`` is held at 0 while the lane is not aligned, and
  ``sts_align_offset`` keeps the last offset found.
- The sum and code registers reset to the values that an all-zero word
  gives: taps 0, reference 32, CTLE 8, interpolator 0. ``sts_timing_lock``
  resets to 0 and is updated at the edge that adds the 256th ``M`` of a
  window. ``sts_freq`` follows the frequency accumulator at edge 4.

Register map
------------

The AXI address is a 16-bit byte address, and every register is a 32-bit
word. Reads of unused bits return 0. Byte strobes apply to every writable
register. Writes to read-only registers are ignored with OKAY. An address
outside the map returns DECERR.

Global window (0x0000 to 0x00FF)

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - see below
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0000
     - [3:0] ``lane_en``, [4] ``standby``, [8] ``line_en``
   * - 0x008
     - ``CMD``
     - WO
     - 
     - writing 1 acts once: [0] ``train_start``, [1] ``es_start``,
       [2] ``es_clear``; reads 0
   * - 0x00C
     - ``STATUS``
     - RO
     - 
     - [3:0] lanes in ``READY``, [7:4] ``lk_aligned`` of each lane,
       [8] every lane parked, [9] eye-scan engine busy, [20:16] current
       eye-scan step
   * - 0x010
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] ``es_done``, [1] ``line_abandon``, [2] ``train_done``,
       [3] ``lane_lost``, [4] ``timing_unlock`` (from release 2.2)
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [4:0] one enable for each ``IRQ_STATUS`` bit
   * - 0x018
     - ``LINE_COUNT``
     - RO
     - 0
     - lines sent to ``ol_``, modulo 2^32
   * - 0x01C
     - ``ABANDON_COUNT``
     - RO
     - 0
     - lines abandoned, modulo 2^32
   * - 0x020
     - ``SKEW_WINDOW``
     - RW
     - 16
     - [7:0] cycles between the first and the last lane's marker
   * - 0x024
     - ``ES_CTRL``
     - RW
     - 0x0400_0000
     - [1:0] ``lane``, [31:16] ``dwell`` in words
   * - 0x028
     - ``TRAIN_TIME``
     - RW
     - 4096
     - [15:0] cycles of the ``CTLE`` and ``DFE`` states
   * - 0x02C
     - ``LAST_LINE``
     - RO
     - 0
     - [15:0] line number of the last line sent
   * - 0x030
     - ``CLASSES``
     - RO
     - ``N_CLASSES``
     - [4:0] pattern classes a lane

The products differ in these values of the global window and in the length
of the statistics map:

.. list-table::
   :header-rows: 1

   * - item
     - ``nene_rx``
     - ``nene_rx_c8``
   * - ``ID``
     - 0x4E52_5802 ('N', 'R', 'X', 2)
     - 0x4E52_3802 ('N', 'R', '8', 2)
   * - ``CLASSES``
     - 16
     - 8
   * - statistics words of a lane (``32 * N_CLASSES``)
     - 512, at 0x8000 + 0x800 k to 0x87FC + 0x800 k
     - 256, at 0x8000 + 0x800 k to 0x83FC + 0x800 k

``ID`` read 0x4E52_5801 before release 2.2.

Lane window (0x1000 + 0x100 k, lane ``k`` from 0 to 3)

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``LANE_CFG``
     - RW
     - 0x0001_3324
     - [2:0] ``dfe_gain``, [6:4] ``ctle_gain``, [10:8] ``pi_kp``,
       [14:12] ``pi_ki``, [16] ``descramble_en``
   * - 0x04
     - ``OVR_EN``
     - RW
     - 0
     - [7:0] ``cfg_ovr_en``
   * - 0x08
     - ``OVR_TAP``
     - RW
     - 0
     - [29:0] ``cfg_ovr_tap``
   * - 0x0C
     - ``OVR_MISC``
     - RW
     - 0
     - [5:0] reference, [11:8] CTLE, [22:16] interpolator
   * - 0x10
     - ``CODE_TAP``
     - RO
     - 
     - [29:0] ``sts_tap``
   * - 0x14
     - ``CODE_MISC``
     - RO
     - 
     - [5:0] ``sts_ref``, [11:8] ``sts_ctle``, [22:16] ``sts_pi``
   * - 0x18
     - ``TIMING``
     - RO
     - 
     - [15:0] ``sts_freq``, [16] ``sts_timing_lock``
   * - 0x1C
     - ``LINK``
     - RO
     - 
     - [5:0] ``sts_align_offset``, [8] ``lk_aligned``,
       [31:16] ``sts_err_count``
   * - 0x20
     - ``SEQ``
     - RO
     - 0
     - [2:0] sequencer state code

Eye-statistics window (0x8000 + 0x800 k)
  Word ``w`` (0 to ``32 * N_CLASSES - 1``) of lane ``k``'s statistics
  macro, the count of class ``w mod N_CLASSES`` at step ``w / N_CLASSES``,
  read-only. A read of a lane in ``PARKED`` returns SLVERR with data 0. A
  write returns SLVERR and changes nothing. The words above
  ``32 * N_CLASSES - 1`` in the lane's 0x800 bytes are free (none at 16
  classes, 256 at 8), so a read or write of one returns DECERR, also for a
  parked lane. ``CMD.es_clear`` writes 0 to the ``32 * N_CLASSES`` words
  of the lane that ``ES_CTRL.lane`` selects, one a cycle.

Status fields read from the lanes come through the lane interface registers
and are at most three ``clk`` cycles old.

AXI4-Lite behaviour
-------------------

- Writes. ``AWREADY`` and ``WREADY`` rise together, for one cycle, in the
  cycle after ``AWVALID`` and ``WVALID`` are both seen high with no write
  response pending. Address, data and strobes are taken at the accepting
  edge, and ``BVALID`` rises in the next cycle and holds until ``BREADY``.
  The register changes at the next ``axi_clk`` edge, one ``s_axi_aclk``
  cycle after the accepting edge, and a lane's writable word at the ``clk``
  edge that follows it.
- Reads. ``ARREADY`` rises for one cycle, in the cycle after ``ARVALID`` is
  seen high with no read response pending and no statistics readout
  outstanding. The address is taken at the accepting edge, and ``RVALID``
  rises in a later cycle and holds until ``RREADY``. A statistics read
  raises ``RVALID`` when its data arrives from the lane.
- A response taken at an edge (``BVALID`` with ``BREADY``, ``RVALID`` with
  ``RREADY``) still counts as pending at that edge, so a request seen at
  that edge is accepted one edge later than with no response pending.
- ``CMD`` acts only when ``wstrb[0]`` is set. If ``es_start`` and
  ``es_clear`` are written together, ``es_start`` wins.
- Every address not in the map returns DECERR, including the free words of
  each window and everything from 0xA000 up.
- ``STATUS[8]`` is set when ``CTRL.standby`` is set and every lane is in
  ``IDLE`` or ``PARKED``. ``STATUS[9]`` is set while a command waits or runs.
- Eye scan (since release 1.1). A scan at a dwell of ``D`` words has ``N``
  segments, ``ceil(D / 512)`` a step (one for ``D = 0``), and takes
  ``32 * D + (17 + N_CLASSES) * N + 88 * (N - 1) + 92`` cycles, counted
  from the engine's take of the command at the ``clk`` edge 4 cycles after
  the edge that accepts the command's write (call it edge take). The
  scanned lane's ``es_`` pins follow the engine one ``clk`` cycle later (its
  bank's register), so the first freeze holds the lane's accumulators from
  edge take + 83. The term ``(17 + N_CLASSES) * N`` holds each segment's
  settle, sweep and handshake, so at the reset dwell
  (``N = 64``) a scan takes 40,516 cycles with 16 classes and 40,004 with
  8. ``STATUS[20:16]`` moves to the next step when the last segment of a
  step ends, so the return and re-track ahead of a step's first segment
  already show that step. While the engine is idle or clearing, it keeps
  the last scan's step, and it is 0 after a master reset. The code stays
  within 2 codes of the eye centre plus the step's offset at a frequency
  offset of up to 0.05 codes a cycle only when the scan starts at
  least 12,000 cycles after the timing loop last began to track: after the
  lane reached ``READY`` from ``LOCK``, left standby, or had
  ``ctl_timing_en`` low, ``cfg_ovr_en[7]`` set or ``cfg_ovr_en[5]`` set
  (also during a scan). A return to ``READY`` from ``ALIGN`` does not count.
  A scan may start as soon as the engine takes the command after a previous
  scan's ``es_done`` when the loop was free through that scan.
  The adaptation runs in each re-track, so the counts of one step can be
  taken at tap and reference codes that differ between its segments (by one
  code at the reset gains, and by up to 0.2 * 2^``dfe_gain`` codes per
  re-track at most), and the ``sts_`` codes after a scan are those of its
  last segment. The scanned lane's ``lane_lost`` events and link status,
  ``train_done``, ``line_abandon`` and ``ABANDON_COUNT`` are not meaningful
  until the scan has ended and ``STATUS`` shows the lane ``READY`` or
  ``PARKED``. A lane that lost the link in the last
  segment is ``READY`` again about one line period (139 cycles) after
  ``es_done``. With the reference override set, or with training started for the
  scanned lane, the bound does not hold. A statistics read of the scanned lane during a scan
  returns the sum of the segments swept so far.
- Interrupts. ``irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``, from a
  register, so it follows ``IRQ_STATUS`` by one ``axi_clk`` cycle. The
  ``es_done`` interrupt is raised after a clear as well as after a scan.
- Timing unlock (from release 2.2). Call U the ``clk`` edge at which a
  lane's ``TIMING[16]`` changes from 1 to 0. If the sequencer holds that
  lane in ``READY`` in the cycle that ends at U, the event is held from
  U+1 and ``IRQ_STATUS[4]`` is set at the first ``axi_clk`` edge after U+1,
  which is U+2 or U+3. ``irq`` follows one ``axi_clk`` cycle later when
  ``IRQ_ENABLE[4]`` is set. A fall of the lock at U in any other state sets
  nothing, so lanes in ``IDLE``, ``CTLE``, ``DFE``, ``LOCK``, ``ALIGN`` and
  ``PARKED``, disabled lanes and lanes parked for standby never set the bit.
  A lane that leaves ``READY`` at U still sets it, and a lane that reaches
  ``READY`` at U does not. Falls of several lanes at one edge, or at edges
  that the register file takes together, set the bit once.
- The eye scan and the timing unlock. The scanned lane stays in ``READY``
  through a scan unless it loses the link. The lane's ``sts_timing_lock``
  takes its last update at edge take + 82 and then holds with the
  accumulators until ``es_done``, and ``TIMING[16]`` follows it one edge
  later. So a fall at U up to take + 83 sets ``IRQ_STATUS[4]``, and no fall
  comes after it before ``es_done``.
- ``LINE_COUNT``, ``ABANDON_COUNT`` and ``LAST_LINE`` change two ``clk``
  cycles after the line path reports the event. A line counts as sent when
  its read starts.

Ports during a master reset
---------------------------

Call R1 the first ``clk`` rising edge at which the reset synchronizer's
first stage samples ``rst_n`` low, and R2 the next ``clk`` edge. The
synchronized reset asserts at R2. It clears every flop of the top except
the AXI interface state, and each partition's reset copy asserts with it.
The release edges E1 to E4 are defined in the design plan (Divider phase
after reset): the top's synchronized reset releases at E2 and each
partition's copy at E3.

Every output in the tables below shows the value given, in every cycle from
the one that starts at R2 through the first cycle after the release. That
last cycle starts at E2 for the top's own outputs, and at E3 for the
partition's outputs and for the top's ``fe_`` outputs, which come straight
from the partitions.

.. list-table:: Top ``nene_rx``
   :header-rows: 1

   * - port
     - value
   * - ``fe_dfe_tap``, ``fe_pi_code``
     - 0
   * - ``fe_slicer_ref``
     - 32 in each lane's 6 bits
   * - ``fe_ctle``
     - 8 in each lane's 4 bits
   * - ``ol_data``, ``ol_valid``, ``ol_sol``
     - 0
   * - ``irq``
     - 0
   * - ``s_axi_aclk``
     - low from the falling ``clk`` edge after R2 until E4
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid``, ``s_axi_bresp``, ``s_axi_rvalid``, ``s_axi_rdata``,
       ``s_axi_rresp``
     - the values after the last ``s_axi_aclk`` edge before the reset,
       since ``rst_n`` does not reset them and their clock is stopped, or 0
       from an assertion of ``s_axi_aresetn`` on, whose release needs
       ``s_axi_aclk`` edges
   * - ``scan_out``
     - not defined in ``func``

.. list-table:: Partition ``rx_lane``
   :header-rows: 1

   * - port
     - value
   * - ``fe_dfe_tap``, ``fe_pi_code``, ``sts_tap``, ``sts_pi``
     - 0
   * - ``fe_slicer_ref``, ``sts_ref``
     - 32
   * - ``fe_ctle``, ``sts_ctle``
     - 8
   * - ``sts_freq``, ``sts_timing_lock``, ``sts_align_offset``,
       ``sts_err_count``
     - 0
   * - ``lk_data``, ``lk_k``, ``lk_valid``, ``lk_aligned``, ``lk_err``
     - 0
   * - ``es_busy``, ``es_done``, ``es_rd_valid``, ``es_rd_data``
     - 0
   * - ``scan_out``
     - not defined in ``func``

After a master reset the first read is one ``s_axi_aclk`` cycle later than
any other read, because the readout tracking passes through its done state
first. With ``ARVALID`` high through the release, ``ARREADY`` rises in the
cycle that follows the second ``s_axi_aclk`` edge after the release (the
edge at E6), so the read is accepted at E8.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a write, and a read of the same register accepted at the write's
       accepting edge or at the next ``axi_clk`` edge
     - the read returns the value from before the write
   * - a W1C of an ``IRQ_STATUS`` bit that acts at the edge at which an
       event sets the bit
     - the bit stays set
   * - a W1C of an ``IRQ_STATUS`` bit accepted at the edge at which an
       event sets the bit, with a read of ``IRQ_STATUS`` accepted there too
     - the read returns the bit clear, and the W1C clears the bit one edge
       later, so the event is not seen in ``IRQ_STATUS``. Software that
       clears only the bits that it has read set never meets this
   * - a W1C of ``IRQ_STATUS[4]`` accepted at the last ``axi_clk`` edge up
       to U+1
     - the bit stays set, since the W1C acts at the first ``axi_clk`` edge
       after U+1, where the held event is taken
   * - a W1C of ``IRQ_STATUS[4]`` accepted at an earlier ``axi_clk`` edge
     - the bit is cleared, and set again at the first ``axi_clk`` edge
       after U+1
   * - ``rst_n`` with ``IRQ_STATUS[4]`` set
     - the bit, its enable, a held event and ``irq`` are cleared with the
       rest of the register file, and the first read after the release
       returns 0
   * - ``s_axi_aresetn`` alone with ``IRQ_STATUS[4]`` set
     - the bit, its enable and ``irq`` are kept, an event during the reset
       still sets the bit, and the first read after the release returns it
       set
   * - statistics macro port 1: a sweep read and a readout
     - the sweep wins, and the readout waits for the whole sweep or clear
       to end, so it returns the updated value
   * - a readout of an entry that is being updated
     - returns the value after the update
   * - line-buffer read against a write to the same buffer
     - never happens: a slice writes nothing to a buffer that is waiting
       to be read or being read, and such a line is abandoned
   * - a command strobe and a busy eye-scan engine
     - the command is ignored
   * - standby and an outstanding readout to the lane
     - the lane is parked once the readout has finished
   * - standby and a scan of the lane
     - the other lanes are parked at once. The scan runs to its end with
       its full length, its 2-code bound and ``es_done``, and the scanned
       lane is parked after the tail, so ``STATUS[8]`` rises only then. A
       parked lane stays aligned and keeps its statistics and codes. If
       standby is cleared before the scan ends, the lane is never parked
   * - a statistics read of a parked lane
     - SLVERR with data 0, and the lane stays parked
   * - ``s_axi_aresetn`` and a write whose ``AWREADY`` and ``WREADY`` are
       high
     - the write acts only if its handshake takes place, that is, if the
       reset is still high at the accepting edge. It then acts whole, with
       the address, data and strobes at the ports at that edge, even when
       the reset falls before the register changes. Otherwise no register
       changes, whatever the master drives during its reset. An assertion
       inside the setup and hold window of the accepting edge can go either
       way
   * - ``s_axi_aresetn`` and a read that the slave would accept at the first
       ``axi_clk`` edge after the assertion, or at the second when the
       assertion comes just before the first
     - no register changes. A statistics read may still start its readout,
       with no handshake or response seen by the master, and the readout is
       then drained as below
   * - ``s_axi_aresetn`` during a statistics readout
     - the readout is drained and its data discarded; no new read is
       accepted before that
   * - ``rst_n`` during a statistics readout
     - the waiting read is completed with SLVERR and data 0 after the
       release
   * - ``rst_n`` during a lane's dwell, sweep or clear
     - the command stops when the lane's reset copy asserts, and the scan
       that ran it ends with no ``es_done``. The statistics macro keeps its
       words, so a cut sweep or clear leaves some of the words that it would
       have written changed and the rest as they were. After the release the
       next sweep starts at class 0 and writes every class of its step, and
       the next clear writes every word, so a scan after a clear returns
       whole counts
   * - ``rst_n`` with a write response pending
     - the register that the write addressed holds its reset value after
       the release, whether the write acted before the reset or not;
       ``BVALID`` with OKAY follows the release
   * - a lane drops ``lk_aligned`` in mid-line
     - the line is abandoned and nothing of it reaches ``ol_``; the next
       line that all four lanes begin is sent whole
   * - the first ``s_axi_aclk`` edge after ``rst_n``
     - the fourth ``clk`` rising edge that samples ``rst_n`` high (the plan's
       section on the divider phase)
