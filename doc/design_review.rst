Design review
=============

The plan was reviewed against the requirements by reading only: three
times up to release 1.0, the third time on the changes that implementation
made, then for each architecture change of a later release (the re-tracking
of releases 1.1 and 1.1.1, the lane registers and clock gates of release
1.2). Each finding below
came with a failing case, and its fix is in the design plan
or the interface document. The last column names the bench run, sign-off
check or project script that covers it. Bench runs are named by their
``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR1
     - high
     - No port carried ``axi_clk`` or its phase. After ``rst_n`` the divider
       could restart on either ``clk`` parity, so an outside master dividing
       the PLL clock itself was in the opposite phase after half of all
       resets, and an output launched at our edge was captured 13.3 ns later
       instead of 26.7 ns.
     - ``axi_clk`` is forwarded as ``s_axi_aclk`` on the west edge, the
       ``s_axi_`` ports are timed against it at its pin, and the first
       edge after the release is fixed (the fourth ``clk`` edge that
       samples ``rst_n`` high).
     - bench: the AXI agent runs on ``s_axi_aclk``; ``reset_master``
       checks the first edge after each release; sign-off timing of
       ``s_axi_`` in ``func``
   * - DR2
     - high
     - ``rst_n`` alone, with a write accepted and its response pending,
       reset every flop: the response was lost and the master's next write
       received the old B and then hung.
     - The AXI interface state is reset only by ``s_axi_aresetn``.
       ``rst_n`` stops ``s_axi_aclk``, so the transfer freezes and resumes
       after the release with the outcome the interface document gives.
     - bench ``reset_master``: ``rst_n`` in each cycle of a write and a
       read, then an access in the first cycle after the release
   * - DR3
     - high
     - The lane's grid was met1 and met4 only. The statistics macro's ring
       has vertical met4 bars and met3 bars under its own obstruction, so
       vertical met4 straps never cross it and its supplies were open at
       both levels.
     - Each partition carries met5 straps over its outline and exposes
       them as its supply pins. Partition signals stay on met1 to met4.
     - sign-off grid, macros and lvs of ``rx_lane``; ir at both levels
   * - DR4
     - medium
     - Freeze and saturation sat in stage 5, after the stage-4
       accumulators. During an eye-scan dwell with the output held, the
       24-bit integrator kept integrating the offset as phase error and
       wrapped from +2^23-1 to -2^23 in about 5.6 ms, and a 6-bit tap went
       from 63 to 0.
     - Freeze zeroes the update and saturation clamps it inside stage 4.
       Offset and override stay in stage 5, and a dwell freezes the timing
       loop and the adaptation.
     - reference model; bench ``eyescan`` (full scan, codes unchanged after
       release) and ``limits`` (taps and integrator held at their limits)
   * - DR5
     - medium
     - One-cycle signals between ``clk`` and ``axi_clk`` were lost or
       doubled: a readout's one-cycle valid landing on a cycle without an
       ``axi_clk`` edge never raised RVALID, and a one-cycle register
       strobe acted twice in ``clk``.
     - Events to the register file are held until taken, and strobes from
       it are qualified with the divider phase.
     - bench ``eyescan`` (readouts at both divider phases during updates)
       and ``registers`` (each strobe acts once); mutants on the handshakes
   * - DR6
     - medium
     - A lane losing alignment at word 60 stopped the read two words
       behind it while the other lanes overwrote the unread half. After
       realignment a skew of 139+d cycles could not be told from d.
     - Lines are matched by a line number in the marker. A line is
       abandoned on lost alignment, a lane outside the skew window, or no
       finish 139 cycles after the first lane began, and output restarts at
       the next line that all lanes begin.
     - bench ``line_faults``: a lane dropped mid-line, a lane at and beyond
       the skew window, a missing marker, the next good line bit for bit
   * - DR7
     - medium
     - An eye-statistics readout frozen in a lane parked for blanking, or
       still in flight across ``s_axi_aresetn``, was returned later as the
       data of a new read.
     - No lane is parked with a readout outstanding, a read of a parked
       lane's window gets SLVERR from the top, and after an AXI reset a
       readout in flight is drained and discarded before a new read is
       accepted.
     - bench ``eyescan`` (standby during a readout) and ``reset_axi``
       (AXI reset during a readout, a read in the first cycle after)
   * - DR8
     - medium
     - The clock trunk was drawn on met5 from the south-centre pin,
       crossing about 38 met5 straps of each supply, and the outer branches
       ran 3,515 um.
     - The trunk rises on met4 in the channel between ``u_lane1`` and
       ``u_lane2`` and branches on horizontal layers just north of the
       partitions. The four partition pin arrivals match within 0.1 ns.
     - routed top with no clock-net violations; the project's insertion
       and skew script
   * - DR9
     - medium
     - The partition set gave 5.5 ns outside on ``fe_`` ports against the
       requirement's 5.3 ns, leaving the top 0.2 ns, while a port buffer
       takes 0.30 to 0.40 ns at the slow corner and the flush partitions
       left no rows for it.
     - The partition's ``fe_`` budget is 6.0 ns outside, and a 20 um strip
       of top rows south of the partitions holds the port buffers.
     - flat timing of all four instances at both corners
   * - DR10
     - low
     - 190,000 um2 of cells plus the macro over a 1,380 x 690 um outline
       is 49.8% before taps, and 52 to 53% after taps and clock and repair
       buffers.
     - The first outline is 1,420 x 710 um, from the final cell area with
       taps, and it is fixed at RTL freeze from measured area.
     - the project's utilization script on the final partition
   * - DR11
     - low
     - Port 1's pins were placed on the top and right edges only, but
       ``addr1[7:4]`` (256 words) and ``addr1[8:7]`` (512 words) lie on
       the bottom edge.
     - The pin description is corrected, and read-address routing is
       planned to the bottom-east corner.
     - placed layouts with no unrouted macro pins

Not taken: holding the ``ol_`` outputs to 5.63 ns from the ``clk`` pin,
which a 4 to 5 ns insertion would break. Port budgets count from the mean
clock arrival at the port registers, where the path uses about 2.2 ns of
its 5.63 ns, and the integration notes give the block's insertion delay so
that the chip balances the output latches' clock to it.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - SR1
     - high
     - The read controller followed two words behind the slowest write. A
       lane dropping ``lk_aligned`` at word 60, or missing the 139-cycle
       limit, abandoned a line of which about 58 words had already left on
       ``ol_``, with no way to cancel them.
     - A line is read only once all four lanes have finished it. It then
       ends about 262 cycles after its first marker, before the line two
       later reuses its buffer at 278 cycles. A slice writes nothing to a
       buffer that is waiting to be read or being read.
     - bench ``line_faults``: no word of an abandoned line on ``ol_``
   * - SR2
     - medium
     - The ``fe_`` and ``ol_`` ports had delays but no outside clock
       arrival, so a front-end word changing at 0 ns could be missed by an
       input flop clocked at about 5.8 ns, and 6.0 ns of insertion plus
       7.3 ns outside used the whole period on ``ol_``.
     - Port delays count from the mean register clock arrival, and the
       integration notes require the front end and the output latches to be
       clocked at that arrival, with its figure for each corner.
     - sign-off timing (``at_mean_arrival``) and the integration notes
   * - SR3
     - high
     - The readout tracking was AXI interface state. ``rst_n`` cleared the
       lane and the request path but not the tracking, so RVALID never
       came. ``s_axi_aresetn`` cleared the tracking while the lane still
       worked on the request, so a new read could take the old data.
     - The outstanding-readout record is kept on the ``clk`` side and
       cleared only by ``rst_n``. After a master reset the slave completes
       a waiting statistics read with SLVERR.
     - bench ``reset_master`` and ``reset_axi`` during statistics reads
   * - SR4
     - medium
     - Saturating every stage-4 accumulator kept the interpolator code
       from wrapping: starting at code 110 with the eye centre at 22 after
       the wrap, the integrator clamped at the value for code 127.
     - The phase accumulator wraps modulo 2^20, with the code as its top
       seven bits. Only the frequency term and the adaptation codes
       saturate.
     - reference model; bench ``limits`` (the code passes 127 and settles
       near 22)
   * - SR5
     - high
     - An asynchronous ``rst_n`` assertion cleared the divider flop while
       the gate's latch was transparent, so a short pulse left on
       ``axi_clk`` and ``s_axi_aclk`` and the AXI flops and the outside
       master could disagree about the last transfer.
     - ``rst_n`` is synchronized to ``clk`` for assertion as well as
       release, so the divider's enable falls just after a ``clk`` edge and
       the pulse in progress completes. The minimum length (8 cycles)
       includes the synchronizer.
     - bench ``reset_master`` (``rst_n`` asserted in each cycle of a
       transfer); static timing of the gate enable

Changes made during implementation
----------------------------------

These changes to the plan came from implementation. The third review below
took them, together with the budget set v2 and the open clock-pin spread,
and found no fault in the gates during reset, standby waiting for a scan,
the repeated-marker abandon, the read start, the master reset sequence or
the 2.3 ns source latency.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - change
     - reason
     - covered by
   * - The register file, sequencer and eye-scan engine are placed freely
       instead of in the north-west corner.
     - Held in the north-west they cost 14,186 global-route overflows and
       -0.08 ns, because every lane's configuration and status crosses the
       die. Placed freely they land above ``u_lane1`` with no overflow.
     - run trial-1
   * - The line and eye-scan clock gates stay open while the master reset is
       asserted.
     - A flop behind a closed gate sees no edge, so in simulation from a
       random start its reset never acts. Silicon resets on level either way.
     - bench ``reset_both`` from a random start
   * - Standby waits for an eye scan of the lane to finish as well as for a
       readout.
     - A parked lane drops the one-cycle ``es_start`` and ``es_clear``
       pulses, and the engine would then wait forever for ``es_done``.
     - bench ``eyescan`` (standby during a scan)
   * - A lane that has begun a line and sends another marker for the same
       buffer abandons the line.
     - Otherwise that lane overwrites its own quarter of a line that the
       other lanes are still writing.
     - bench ``line_faults``

Third review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - RC1
     - medium
     - A dwell held both the frequency term and the phase accumulator. With
       a drift of 0.05 codes a cycle ``F`` settles near 104,900, the eye
       centre moves about 53 codes in one 1,057-cycle scan step and about
       13 UI over 32 steps, so the counts no longer belong to the offset
       they are filed under.
     - The data can carry a frequency offset against the PLL. A dwell holds
       ``F`` and the lock window, and ``P`` keeps adding ``F >>> 8`` modulo
       2^20 without the detector term. ``!ctl_timing_en`` and the override
       still hold ``P``.
     - bench ``lanes``: lane 1 at +0.05 and lane 3 at -0.05 codes a cycle
       lock, scan all 32 steps and are released, with ``F`` and the lock
       held, ``P`` advancing by ``F >>> 8`` each cycle, and the code within
       8 codes of the eye centre until 600 cycles after release; reference
       model. Open: a long dwell holds an ``F`` that carries 1 to 3% of loop
       noise, so at dwell 1,024 the code ends a scan up to 19 codes off
       and the loop takes up to 251 cycles after release to pull it back.
   * - RC2
     - medium
     - Set v2 kept the ``fe_`` outputs at 6.0 ns from pass-1, where
       ``u_lane1`` took 5.95 ns at a 0.032 ns pin spread. At the pass-2
       spread of 0.169 ns ``u_lane3`` takes more, and only the port-budget
       script shows it.
     - Confirmed: the port-budget script on pass-2 gives 6.055 ns on the
       ``fe_`` outputs at ``u_lane3`` and 6.006 ns on the inputs. The set
       stays held. The top's clock H now matches the partition pins within
       0.056 ns, and its own trees are balanced to the partitions' routed
       register arrival, so the port buffers carry no hold padding.
     - the port-budget script, now with a verdict and part of
       ``make signoff``, at ss in ``func`` and ``shift``
   * - RC3
     - medium
     - Nothing held the lane interface banks next to their lanes. North
       inputs took up to 3.34 ns at ``u_lane2`` in pass-2, against the
       3.333 ns that the set leaves outside, and the top's own timing
       never sees that share.
     - Each ``u_lane_if<k>`` is held in a strip over ``u_lane<k>``, its
       registers over their own pins, about 20 um (at most 90 um) away.
     - the floorplan check in CI (items ``lane_bank_0`` to ``3``, seen to
       fail on a bank moved over the next lane); the port-budget script
   * - RC4
     - low
     - In ``shift`` the partition allows 16.0 ns outside on every scan
       port, but the top's scan ports also took 16.0 ns and ran to
       ``u_lane3`` with no register, so ``scan_in`` arrived at about
       19.27 ns. Flat timing and the port budgets ran only in ``func``.
     - The set stays held. Each lane interface bank retimes its lane's four
       chains with a plain flop of the top at each end.
     - flat timing and the port-budget script in ``shift``; the scan shift
       simulation through the longer chains
   * - RC5
     - low
     - After ``rst_n`` alone with no read pending, the interface document
       had ``ARREADY`` high after the first ``axi_clk`` edge, but the
       readout rests in its done state for one AXI cycle first.
     - The extra cycle is specified: with ``ARVALID`` held through the
       release, ``ARREADY`` rises after the edge at E6 and the read is
       accepted at E8.
     - bench ``reset_master`` (``ARVALID`` held through the release)

The mutant draw of the top leaves one survivor, ``sts_tap`` of the
partition without its reset. It is unobservable at every port of the top:

- ``tap_code``, the stage-5 register that feeds ``sts_tap``, is reset, so
  it is 0 from R2 on. The reset-less ``sts_tap`` takes the code from before
  the reset at R2 and equals the intact design from R3 on.
- The bank's copy in ``u_lane_if<k>`` (no reset) takes that value at R3,
  and is 0 from R4 on in both designs.
- Its only reader is the ``CODE_TAP`` read path, which captures on an
  ``axi_clk`` edge. The last such edge before the reset comes at R2 at the
  latest and still sees the value from R1, which both designs share. The
  next comes at E4, and the reset lasts at least 8 cycles, so E4 comes
  after R4.
- After the reset the adaptation stays off until training, so both designs
  keep the taps at 0. ``fe_dfe_tap`` leaves a separate register that is
  reset.

At the partition's own ``sts_tap`` port the mutant differs in the one cycle
from R2, which the interface document forbids. The sign-off bench may not
reach inside the design, so the partition-port rules of a master reset are
checked by a project script of their own (see the README), which catches
this mutant.

Surviving mutants of release 1.0
--------------------------------

The sign-off draws of release 1.0 left six survivors. Each now has a test
that fails on it, or an argument that no port of its level can show it.
The partition's own ports are checked by the partition bench
``rx_lane_tb``, an extra bench of the partition's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - draw, number
     - change
     - caught by
   * - ``rx_lane`` 0
     - ``dec8b10b.sv:46``, the match of 6b code 001011 stuck at 1 in the
       code check of symbol 3, so symbol 3 takes every unused 6b code
     - bench ``line_faults``: lane 0 sends an idle whose symbol 3 is the
       unused code 111100 at the right disparity, and ``LINK`` must count
       one error word
   * - ``rx_lane`` 1
     - ``link.sv:61``, the K flag of symbol 2 stuck at 0
     - bench ``line_faults``: lane 0 sends K27.7 in symbol 2 of a word in
       mid-line, the slice must skip that word, and the line must leave
       whole
   * - ``rx_lane`` 8 and 101
     - ``stats.sv:97``, ``es_busy`` high while idle and low in the last
       cycles of a sweep or clear, or high always
     - ``rx_lane_tb``: ``es_busy`` low while idle, and high from two cycles
       after a command until the cycle of ``es_done``, in a clear and three
       dwells
   * - ``rx_lane`` 93
     - ``stats.sv:241``, ``es_rd_data`` loaded in every cycle
     - ``rx_lane_tb``: ``es_rd_data`` holds the last reply in every cycle,
       also while later sweeps read port 1
   * - ``nene_rx`` 96
     - ``stats.sv:158``, the waiting readout's address loaded in every cycle
     - unobservable at the top (below); ``rx_lane_tb``: a readout that meets
       a sweep, with ``es_rd_addr`` moved on in the next cycle, returns the
       word requested
   * - ``nene_rx`` 29
     - ``lane_output.sv:38``, ``sts_tap`` never reset
     - unobservable at the top (third review); the project's reset-port
       check

With these tests the partition's draw catches 30 of 30 mutants and 20 of
20 in control logic, and the top's still 29 of 30 and 19 of 20, the two
left being 29 and 96. The partition bench counts in the mutant check of
ordinary sign-off runs but not at a release, where the partition's draw
falls to 29 of 30 and 18 of 20, with 8, 93 and 101 standing as survivors
again.

Mutant 96 cannot be seen at any port of the top, because the top never
moves the address of a readout that waits:

- ``pending_addr`` is read only while ``pending`` is 1, from the edge after
  a request that found port 1 busy to the cycle in which the readout is
  issued. Both designs load it with the registered ``es_rd_addr`` at the
  edge that sets ``pending``. The mutant also loads it at every later edge,
  and it feeds nothing else.
- The readout tracking changes ``es_rd_addr`` only when it takes a request
  in its idle state, and raises ``es_rd_req`` in the cycle after, together
  with the new address. The lane interface bank registers both, so they
  reach the partition pins in the same cycle.
- The tracking leaves its waiting state only on the lane's reply, four
  cycles after the readout is issued and one more through the bank, and
  rests in its done state for at least one cycle. The address at the pins
  therefore holds from the request until at least eight cycles after the
  issue, and the mutant reloads the same value while ``pending`` is 1.
- One tracking record serves all four lanes, so a readout of another lane
  cannot move the shared address while one waits.
- A master reset clears ``pending`` at R2 with the lane's reset copy, and
  the bank's copy of the address changes from R3 on. An AXI reset leaves
  the tracking waiting, with its address.

At the partition's own ports the mutant returns the word at the address
that follows the request, which the interface document rules out, since
the address is taken with the request.

Review of the release 1.1 re-tracking
-------------------------------------

One reviewer, with the requirements and the changed plan only, worked the
re-tracking ECO through resets, ``ctl_timing_en`` and overrides during a
scan, standby during a scan, a scan at zero drift and the scan-length
figures. The plan was changed before the engine's patch was written. The
last column names the bench run (``eco/tb.patch`` on the patched RTL) that
covers each finding.

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - A scan started 3,000 cycles after the drift began was 2.05 codes off
       in step 0, since ``F`` had not settled, and nothing stops such a scan.
     - The interface document states that the bound needs 12,000 cycles of
       tracking after ``READY`` or a standby release before the command.
     - bench: every long-dwell scan starts 12,000 cycles after the drift
   * - E2
     - medium
     - The scan ended by dropping offset and freeze together, so six
       updates took words sampled at +60 codes (0.47 code on ``P``, 3.7% on
       ``F``), and the claim ended before the lane saw the release.
     - Every scan ends with the return (freeze held 8 cycles after the
       offset) and 4 more cycles before the claim and the event.
     - bench: the code after each scan against the eye centre
   * - E3
     - medium
     - The adaptation ran in every re-track window, so the reference and
       tap codes could change between two segments of one step.
     - Withdrawn after measurement. With ``ctl_ctle_en`` and ``ctl_dfe_en``
       held for the whole scan, the taps stopped at one end of their dither,
       the detector's zero moved, and the code ended up 3.4 codes off (plan,
       Eye-scan re-tracking). The adaptation runs in the re-tracks, and the
       interface document says that the codes can move by one code between
       segments.
     - bench ``lanes``: ``scan_phase_error_codes`` over eight long scans
   * - E4
     - high
     - The plan said standby closes the eye-scan gate, which would lose the
       lane's ``es_done`` and hang the engine.
     - The plan now says what the RTL does: the engine's gate follows the
       engine alone, whatever ``CTRL.standby`` says.
     - bench ``lanes``: standby set in step 16 of a scan of lane 3 at
       dwell 1,024 and cleared after it. The scan keeps its schedule, length
       and ``es_done``, the lane parks after the tail and the counts match
       the model. Passes on the engines of release 1.1 and 1.1.1
   * - E5
     - medium
     - A scan took more than a quarter longer than release 1.0 at many
       dwells (27.5% in the limit at a 100-cycle track).
     - The track is 80 cycles, which keeps every multiple of 512 under a
       quarter. The plan gives the other dwells in a table.
     - bench: scan length checked against the formula
   * - E6
     - low
     - The scan length at a dwell of 16 was misstated.
     - Corrected from the formula.
     - bench: scan length checked against the formula
   * - E7
     - low
     - The 8-cycle return rests on a front-end latency that the plan did
       not give.
     - The plan states the front end it covers (a new code used at most 2
       cycles after it leaves stage 6).
     - none; an outside figure
   * - E8
     - low
     - Link losses and sequencer moves of the scanned lane can repeat once
       a segment.
     - The plan and the interface document say so, and that software takes
       them as meaningless during a scan.
     - bench: status rechecked after each scan (existing checks)
   * - E9
     - low
     - A readout between the segments of a step returns a partial sum.
     - The interface document states it.
     - bench: readouts during sweeps
   * - E10
     - low
     - The split of a dwell, the ``es_dwell`` width and dwell 0 were open.
     - Segments of 512 from the step's start, the last shorter, one empty
       segment at dwell 0. ``es_dwell`` keeps its 16 bits.
     - bench: scans at dwells 16 and 1,024
   * - E11
     - low
     - The plan did not say how the new flops are scanned.
     - They are scan flops, stitched ahead of an engine flop of the start
       layout by the ECO stage.
     - project scan check on the ECO layout: 20 chains shift intact
       (runs release-1.1 and release-1.1.1)

A second round took the plan after the hold of the adaptation (E3) was
withdrawn, with the first round's findings for reference. It found the
re-track and return timing right for the adaptation as well, since its sums
use the same pipeline and freeze as the detector's, and found no fault at
zero drift, in a master reset during a re-track, or in standby during a
scan. Its findings are all fixed in the plan and the interface document.
Release 1.1.1 later changed the engine for F3.

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - medium
     - The plan's cost still listed the hold of the adaptation enables,
       which measured 3.40 codes.
     - Cost recounted. The plan says that the engine never drives
       ``ctl_ctle_en`` or ``ctl_dfe_en`` and when the freeze holds the
       adaptation.
     - equivalence of the ECO layout with the patched RTL
   * - F2
     - medium
     - With the reference override at a level above every sample the
       detector gives 0, and the scan walks 60 codes as in release 1.0.
     - The plan and the interface document state that such a scan is
       outside the bound.
     - none; a stated limit
   * - F3
     - medium
     - A scan started right after a scan of the same lane has 5 to 15
       updates of tracking before its first segment, which can end 2.3
       codes off.
     - Release 1.1 asked software to wait 80 cycles after the previous
       scan's ``es_done``. Release 1.1.1 re-tracks for 80 cycles ahead of
       the first segment as well, so no wait is needed.
     - bench ``lanes``: lanes 1 and 2 scan again at the first command the
       engine takes after ``es_done``, at -0.05 and +0.05 codes a cycle and
       dwell 1,024. Release 1.1.1: 1.60 and 1.35 codes at seed 1, at most
       1.85 over seeds 1 to 6. Release 1.1's engine gave 1.00 and 1.35, so
       the bench did not reproduce the 2.3 codes
   * - F4
     - low
     - The counts of one step can mix tap and reference codes, and the
       codes read after a scan are the last segment's.
     - The interface document says so, with the size of the move.
     - none; a stated behaviour
   * - F5
     - low
     - Training started for the scanned lane adapts only in re-tracks and
       can leave the CTLE untrained.
     - The plan states the outcome, and software trains with no scan of the
       lane running.
     - none; a stated limit
   * - F6
     - low
     - ``train_done`` and ``ABANDON_COUNT`` also change during a scan.
     - The plan and the interface document say so.
     - none; a stated behaviour
   * - F7
     - low
     - The increase at multiples of 512 tends to 121 / 512 = 23.6%, not
       22.2%.
     - Corrected.
     - bench: scan length at dwell 1,024

A third round took the plan with the re-track ahead of the first segment
(release 1.1.1, for F3), with the requirements only. It recomputed the
scan-length formula and table and found them right, and found the freeze and
offset timing of the first segment unchanged. Its findings:

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - medium
     - A scan run with the interpolator or reference override set leaves
       ``P`` and ``F`` stale (22 codes off after 40,516 cycles at 0.05 codes
       a cycle), and a scan started at once after it is far outside the
       bound, which "no wait between scans" seemed to allow.
     - The 12,000 cycles count from the last time ``ctl_timing_en`` or an
       override held the loop, also during a scan. No wait is needed only
       after a scan that ran with the loop free.
     - none; a stated limit
   * - G2
     - low
     - The command no longer freezes the loop, so the lock window can end
       in the first re-track and ``sts_timing_lock`` can change there,
       against "holds its value through the scan".
     - The plan and the interface document say that it holds from the
       first segment's freeze to ``es_done``, as a window would have ended
       without the command.
     - none; a stated behaviour
   * - G3
     - medium
     - No check tells an engine with the first re-track from one without
       it, since the bench's scans at once stayed within the bound on
       release 1.1's engine.
     - The bench checks, from the top's pins and its model of the lane,
       that every freeze follows at least 80 cycles with the freeze low and
       the offset 0, and the scan length at dwells 0, 16, 512, 513 and
       1,024. Both checks fail on release 1.1's engine.
     - bench ``lanes`` and ``eyescan``
   * - G4
     - low
     - A lane that lost the link in the last segment is ``READY`` again
       about 139 cycles after ``es_done``, so its link events after the
       scan were ambiguous, and a return to ``READY`` from ``ALIGN`` could
       read as a start of the 12,000 cycles.
     - Link events count again once the scan has ended and the lane is
       ``READY``. A return to ``READY`` from ``ALIGN`` does not restart the
       12,000 cycles.
     - none; a stated rule

Review of the release 1.2 change
--------------------------------

One reviewer, with the requirements, the plan of release 1.1.1, the
interface document and the proposed change only, worked the change through
cycle by cycle: writes and reads of lane words at both divider phases,
back-to-back accesses, a write and a read meeting, readouts and register
reads around each other, each reset alone at every point of a transfer,
standby, scans, scan modes, the gate enables and the clock balance. It
found no fault in the write timing (the ``cfg_`` pins still change at T+1),
the status copies loaded in the ``ARREADY`` cycle, the shared return, the
statistics data gated by ``es_rd_valid``, the comparator-gated copies, the
line counters, standby and parking. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - H1
     - high
     - The plan keeps the line and engine gates open during a master reset
       so that the flops behind them are clocked with the reset low. A new
       gate whose enable is low through the reset would then keep its
       registers' values: ``ol_data`` would show the last line word, and
       the lane words and line counters would survive ``rst_n``.
     - Every new group with a reset value clears asynchronously, so no gate
       needs to be open in a reset. ``ol_data`` has no gate of its own
       (H3).
     - bench ``reset_master`` and the other reset runs; the project's
       four-state reset check and reset-port check on RTL and netlists
   * - H2
     - high
     - A read accepted across a master reset would read the wrong word if
       the word index came from a register that ``rst_n`` clears.
     - The index is bits 2:0 of the AXI slave's read-address register,
       which is AXI interface state that neither reset clears, as before.
       The plan says so.
     - none beyond the locked bench's master-reset runs; no run reads a
       lane word held over a master reset
   * - H3
     - medium
     - A gated register is one gate and one small tree later than a free
       one. Unbalanced, that costs hold on the hops from the lanes into the
       banks, skews ``ol_data`` against ``ol_valid`` at the port and adds
       to the flat skew.
     - The clock stage builds the groups' trees first and then the trees
       above them, so that those are balanced to the registers behind each
       gate. ``ol_data`` keeps its enable instead of a gate: one gate for
       128 registers along the north edge put them at 8.85 ns and missed
       the ``ol_`` outputs by 0.46 ns at the clock stage.
     - the project's clock check (insertion, skew, pin match), the
       port-budget script and flat timing at ss and ff
   * - H4
     - medium
     - In scan capture ``axi_clk`` runs at the ``clk`` rate, so the read
       round trip through a bank has 13.333 ns there, which no check in
       ``func`` asks for. The readout's wait flag through a bank and back
       has 13.333 ns in ``func`` and was not stated.
     - Both budgets are stated in the plan. The wait flag's path is timed
       in ``func``. With ``axi_clk`` declared at the ``clk`` rate, the way
       from the read-address register through ``u_lane_if3`` to
       ``s_axi_rdata`` met 13.333 ns with 1.97 ns to spare at ss on the
       routed layout of run 1.2-J.
     - sign-off slack in ``func``; the capture timing was a one-off
       measurement (``runs/top-1.2.rst``), not a check
   * - H5
     - medium
     - The banks gain a return mux, a write merge, a comparator and four
       gates, but the bands were not resized.
     - The band is sized from the bank's named cells (registers and
       gates) at 50% fill, by the floorplan stage. Synthesis flattens the
       mux, merge and comparator into unnamed cells, which are placed
       freely beside the bank.
     - the floorplan check in CI (items ``lane_bank_0`` to ``3``)
   * - H6
     - low
     - The lane words hold 68 bits, not 76.
     - Corrected.
     - none; a count
   * - H7
     - low
     - The write bus's gate was said to hang on the free tree, but the bus
       is on ``axi_clk``.
     - The bus has no gate: its 38 registers load with an enable on
       ``axi_clk``. A gate there added 1.4 ns of tree and took one sink to
       6.006 ns at the clock stage.
     - none; a statement
   * - H8
     - low
     - The top's own scan chains change in length and content, so "every
       port, cycle for cycle" holds in ``func`` only.
     - The claim is made for ``func``. The chains are stitched by the
       layout and checked by the scan shift simulation.
     - the project's scan shift check through all 20 chains

Mutant 96 of release 1.0 (``stats.sv``, the waiting readout's address
loaded in every cycle) is the same change as mutant 97 of the ECO's draws,
numbered one higher because the ECO's engine added an operator ahead of it.
Sign-off replaces a surviving mutant that a proof shows to change no output,
and keeps it as a survivor when the proof is still undecided after about a
minute. We read three draws: release 1.0's (survived, 19 of 20 control
mutants), the release 1.1.1 run's ``nene_rx-eco`` (proved equivalent, 20 of
20) and the first release 1.2 commit's (proved equivalent, 20 of 20). A
``make signoff`` of commit 90d2358 from a clean clone kept it as survivor 97;
that run's report was not among the files read here. The proof runs under a
CPU limit, so its outcome depends on how far it gets in time and not on the
design, which is why the runs differ.

The case that would show the mutant needs the lane's ``es_rd_addr`` to move
while a readout waits behind a sweep. At the top that cannot happen (the
argument above): the readout takes a new address only in its idle state,
and the bank's copy of the address loads only when the readout's address
changes. The locked bench's readouts that meet sweeps (runs ``eyescan`` and
``lanes``) were the cases tried, and they pass on the mutant as the argument
says. No new test was added at the top. The partition bench ``rx_lane_tb``,
which moves the address in the cycle after the request, catches the mutant
at the partition's own ports.

The first draws of release 1.2's RTL left a new survivor, 15 of the
all-modules draw: ``lane_if.sv``, ``lane_cfg_descramble_en`` of
``u_lane_if0`` without its reset. The held bench never reads lane 0's
``LANE_CFG`` after a master reset that follows a write of it. The bench of
the top's own, ``tests/reset_values_tb.sv`` (an extra bench of the top's
sign-off), reads every lane's four writable words at power-up, after a full
write and a master reset, and after a write of the descrambler's byte alone
and a master reset. It fails on a copy of the bank without that reset, in
both simulators, and the draw then catches 29 of 30; the survivor left is
29, argued above.

Review of the 90 MHz grade
--------------------------

One reviewer, with the requirements, the plan and interface document of the
grade and the list of what the grade changes (periods, budget set v3, the
scan retiming flops beside the west-edge ports, no RTL change), worked the
budgets, the half-cycle and clock-crossing paths, the forwarded clock, scan
shift and capture, resets, the loop and eye-scan timing, standby and IR
drop through at the new period. It found no fault in the partition budgets
of set v3, the crossings between ``clk`` and ``axi_clk``, the AXI port
budget of 12.0 ns of 22.222 ns, the statistics and line-buffer half-cycle
reads (estimates, on typical views), the ``ol_`` budget, the clock targets,
the resets and the cycle counts of the loop, the eye scan and the line.
Its findings:

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - high
     - Nothing showed that the unchanged RTL meets 11.111 ns. The
       partition's worst path at 75 MHz, from ``cfg_dfe_gain_q[0]`` to the
       stage-4 accumulator ``g_tap_acc[4].u_acc/value[16]``, had 1.49 ns
       to spare at 13.333 ns, so it would miss by 0.73 ns at the same
       gates.
     - Both levels are synthesized and laid out for 11.111 ns. Synthesis at
       the new target builds that path faster, and it closes without an
       RTL change. The plan's Budgets section gives each level's worst
       slack.
     - sign-off slack of both levels at 90 MHz; run record grade-2.0
   * - G2
     - medium
     - Capture runs the ``axi_clk`` paths at the ``clk`` rate. The read
       round trip through a far bank needed about 11.4 ns on release 1.2's
       layout (1.97 ns spare at 13.333 ns in run record top-1.2), so
       capture at 11.111 ns would fail by about 0.26 ns.
     - Measured on the grade's release layout, the trip met 11.111 ns with
       0.22 ns to spare and 13.333 ns with 2.44 ns. The plan states the
       margin for capture at 13.333 ns or slower, since no check repeats
       the measurement.
     - one measurement on run release-2.0, no check; listed open in the
       README
   * - G3
     - low
     - The freeze held for 8 cycles after an eye-scan return covers a front
       end that samples with a new code within 2 cycles. That was 26.7 ns
       at 75 MHz and is 22.2 ns now, which the integration notes did not
       state.
     - The integration notes give the front end's limit, 2 cycles
       (22.2 ns).
     - none; a stated limit
   * - G4
     - low
     - The plan still gave 107 ns for the 8-cycle reset minimum, 160 us for
       12,000 cycles, and more than 3.5 ns of ``fe_`` slack inside the
       partition, all figures of 75 MHz.
     - Corrected to 88.9 ns, 133 us and the grade's ``fe_`` slack.
       Extending ``make check-grade`` to such figures in the documents was
       not done.
     - none; text

Review of the spare cells
-------------------------

One reviewer, with the requirements, the plan with its new Spare cells
section and the list of what release 2.1 must do, worked the derivation of
the reach, the count and area at each level, the mix, the places open to
spares, the clock, scan and tie scheme, what repair can still do to a spare,
how a change in metal alone uses them and their effect on the other targets.
It found the cluster area, the share of each level, the checkerboard's reach,
the partition's utilization with spares (49.85%), the cell totals, the tie
cell's load (62 fF over 16 pins), the choice to keep spare flops off the tree
and out of the chains, the areas left out at the top and the standby figure
sound. Its findings, all fixed in the plan before the flow was finished:

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - SP1
     - medium
     - The detour table was taken against a row that already held the
       spare, so it left out the spare's own delay (``mux2_2`` A0 to X,
       0.509 ns at ss). A mux at 250 um cost 1.19 ns, which left 0.19 ns of
       the partition's 10th-percentile slack of 1.384 ns and failed at its
       1st percentile.
     - The table is taken against the path with no spare. Each level's D
       comes from its own slack less 0.4 ns and from the slew: 150 um in the
       partition, 250 um in the top.
     - ``spare_reach`` of ``make check-spares`` at each level, at placement
       in CI and on the final layout
   * - SP2
     - medium
     - The slew bound assumed a ``nand2_1`` driver. At the 29 fF of 250 um,
       ``nor2_1`` gives 0.85 ns, ``xor2_1`` 0.97 ns and ``o21ai_0`` 1.59 ns
       at ss, over the 0.75 ns limit, and a change in metal cannot upsize
       the driver.
     - The plan gives the reach of each weaker driver (156, 124 and 52 um)
       and the rule for a change that must tap one.
     - none; a rule for later changes, which their own sign-off times
   * - SP3
     - medium
     - The project's clock check takes every flop's clock pin as a sink, so
       the spare flops, whose clocks are tied, would fail it as unclocked.
     - The clock check leaves flops named as spares out of the sinks and
       counts them.
     - ``make check-clock`` on release 2.1
   * - SP4
     - medium
     - A change in metal cannot add an antenna diode, and the cluster held
       none. The gate of ``sdfrtp_2`` D (0.144 um2) allows about 36 um of
       met3 or met4 before the ratio of 400 is broken, while release 2.0
       needed 4 diodes in the partition and 24 in the top.
     - Each cluster holds a ``diode_2``, 90.09 um2 a cluster.
     - ``spare_mix``
   * - SP5
     - low
     - A later change that uses a spare would fail the tie check, and a
       partly used cluster would still count as full.
     - The check takes the list of used spares, leaves them out of the tie
       check and stops counting their clusters as full.
     - none yet; no change has used a spare
   * - SP6
     - low
     - The ``[frozen]`` ``base_layers`` item compares cells and places only,
       so a wire on li1 would pass it, and freezing li1 as a layer would
       also flag the mcon vias that a change needs.
     - The spare check fails on a wire or patch on li1 in the final DEF.
     - ``li1_wires`` of ``make check-spares``, with a broken DEF in
       ``tests/cases/spares_bad``
   * - SP7
     - low
     - A change at the top on met5 may run beside the clock H in the band
       over the partitions, where one neighbour once moved a branch by
       0.04 pF, while the pins already use 0.051 ns of their 0.1 ns.
     - A change keeps off met5 in that band and reruns the clock check.
     - none; a rule for later changes
   * - SP8
     - low
     - The partition's lattice of clusters was said to reach every spot
       within 110 um, but points next to the macro were moved or dropped
       (worst register 138.7 um), and clusters in the south corners lay 268
       and 410 um from any register.
     - The lattice is gone. Clusters are placed only for registers, so
       each has a register in reach.
     - ``spare_reach`` and ``spare_area`` at each level
   * - SP9
     - low
     - The check held the spare area to the band and the cell area without
       spares to the grade's goal, which together allow 150,945 um2 in the
       top against the goal of 150,900 um2.
     - The check also holds the cell area with the spares to the goal.
     - ``cell_area`` of ``make check-spares``; sign-off's goals

The reviewer ran no equivalence, gate simulation, four-state check,
crossings, DRC or LVS on a layout with spares. These run in ``make signoff``
on release 2.1.

Review of the timing-unlock change
----------------------------------

One reviewer, with the interface document, the plan's Spare cells and
Timing-unlock change sections, the RTL patch, the gate-level patch with its
stage and log, both routed netlists and the change's sign-off configuration,
traced every case of the interface document through the RTL patch and the
gates. It found them in agreement: the edge U, a lane leaving or reaching
``READY`` at U, several lanes at once, parked and disabled lanes, each
reset alone, and the read-back of words 0, 4 and 5. It checked the
functions of the tapped nets in the netlist (the ``READY`` decodes, both
polarities of each lock, the write strobes and data, the read-data terms).
The review ran on the second trial layout, after the patch had first been
applied. Its findings and their fixes:

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R22-1
     - high
     - Eight of the ten nets of the clock trunk and H lost their wires in
       detailed routing. ``clk_lane2`` left met5 for met4, and the partition
       pins moved from 0.005 to 0.069 ns apart. The obstruction over the H's
       band covered the H's own wires.
     - No obstruction: the touched nets keep to met1 to met4. The stage stops
       if a trunk or H wire changes. The H keeps all ten nets; pins 0.005 ns
       apart.
     - ``eco:`` lines of the stage; ``pin_match`` of ``make check-clock`` on
       the ECO layout
   * - R22-2
     - high
     - ``armed0`` took its clock from a net named as a leaf that drives a
       ``clkbuf_16`` and a clock gate, 1.6 ns ahead of the flops around it
       (skew 1.598 ns against 0.8 ns).
     - A leaf is a net that drives register clock pins and nothing else.
     - ``skew`` of ``make check-clock`` on the ECO layout (0.422 ns)
   * - R22-3
     - high
     - Sign-off counted 498 rerouted nets against the goal of 308, set from
       77 touched nets where the patch touched 78.
     - With the H kept, 192 nets against a goal of four times the 79 touched
       nets (316).
     - ``nets_rerouted`` goal of the ECO configuration
   * - R22-4
     - high
     - The bench was not patched: it expects ID 0x4E52_5801 and an interrupt
       mask of 0xF, fails five runs, and drives ``IRQ_STATUS[4]`` nowhere.
     - ``eco/tb.patch`` gives the model the new ``ID`` and mask, and puts the
       timing-unlock cases into the training run (sign-off allows twelve
       runs): each lane with the enable set and clear, the setting edge,
       W1Cs at U, before it and at the setting edge, four lanes at once,
       two lanes one edge apart, leaving and reaching ``READY`` at U, lanes
       outside ``READY``, the eye scan and both resets.
     - bench run ``training`` on the patched RTL and the ECO netlist;
       mutants of the ECO configuration
   * - R22-5
     - medium
     - The spare check fails on the ECO layout: the used clusters no longer
       count as full, and the worst register lies 676.3 um from a full one.
     - Listed in ``signoff/pending`` as ``check-spares-eco`` with its cause.
       The plan names the nearest full cluster left (29, 535 um).
     - ``spare_reach`` of ``make check-spares`` on the ECO layout
   * - R22-6
     - medium
     - Three tapped nets reached 0.663 to 0.684 ns of slew at sign-off,
       over the 0.6 ns bound that the reach assumes.
     - The bound of an extracted change is 0.68 ns on the stage's own
       extraction (the limit less 10%), which the stage checks on every pin
       of a touched net. The map moved or buffered the worst taps.
     - the stage's slew list; ``electrical`` of sign-off
   * - R22-7
     - low
     - Two new nets ran longer than the plan's 370 and 700 um.
     - The lengths are no longer rules; the slew bound above is.
     - the stage's slew list
   * - R22-8
     - low
     - ``spare_36_low`` drives ``_05857_/B1`` outside its cluster, while
       ``spare_36_tie`` was not listed as used and the check passed.
     - The tie cell that holds an outside gate is listed as used, and the
       spare check fails a tie net that reaches outside its cluster.
     - ``tie_reach`` of ``make check-spares``, with a broken copy in
       ``tests/cases/spares_bad``
   * - R22-9
     - low
     - The patch, plan and commit message gave 500 and 650 um, 31 and 32
       spares, 77 and 78 nets, and the plan's scan rule said a used flop's
       scan enable is tied low while the change uses its scan mux.
     - The documents give the final figures, and the scan rule allows the
       mux as a select.
     - none; text

Not shown by the reviewer, and not run: whether a lock can fall within
about 256 cycles after ``es_done``, the exact edge of the 80-cycle window
of a scan, and the scan-capture margin of the longer read path of bit 4.
The first two of these have bench cases in the training run since release
3.0; the third is still unrun.

Review of the eight-class derivative's plan
-------------------------------------------

One reviewer, with the requirements, the plan (Class count, Statistics
unit, Memories, Floorplan, Clock tree and power grid, Spare cells, Budgets
and Eight-class derivative), the derivative's setup files and sign-off
configurations, the shared floorplan, power and clock scripts and both
macros' LEF views, worked the derivative's memories, outlines, pin plan,
clock H, budgets, grid and spares through before its first floorplan. The
reviewer ran the top's power script with stand-in partition views of the
planned size, which showed the first two findings, and again with the
16-class size, which gave release 2.2's straps. Its findings and their
fixes:

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R30-1
     - high
     - A partition die of 1,102.16 um makes the lane pitch exactly 41 met4
       strap pitches, so every channel's VDD met4 strap lies 1.04 um from
       ``u_lane0``'s edge. The channel's met5 VDD pieces, which keep 3.2 um
       from a partition, land on no strap, and the top's floorplan stops
       with ``u_lane0`` to ``u_lane3`` VDD unconnected (PSM-0039).
     - The die is 40 met4 pitches plus 0.92 um wide (1,104.92 um), as
       ``rx_lane``'s 1,298.12 um is 47 pitches plus 0.92 um. The reviewer's
       rerun gave 234 strap joints with both nets connected.
     - the floorplan stage of ``nene_rx_c8``; ``grid`` and ``lvs`` of
       sign-off at ``nene_rx_c8``
   * - R30-2
     - high
     - A die height of 554.88 um (20.4 met5 pitches) puts the top's first
       full-width met5 strap 4.64 um above the partition row. The band
       under it holds one met5 track, which the route stage keeps out, so
       the clock H leaves met5, as in the runs that spread the partition
       pins by 0.087 to 0.169 ns.
     - The die is 20 met5 pitches tall (544.00 um), so the band keeps its
       16.32 um as in ``nene_rx``.
     - ``pin_match`` of ``make check-clock`` on ``nene_rx_c8``
   * - R30-3
     - medium
     - The project's scripts link ``rx_lane`` and ``nene_rx`` by name and ask
       for the 512-word macro's view, so port budgets, flat timing,
       insertion, skew and utilization cannot run on the derivative.
     - The checks take the levels and the statistics macro from the
       product (``PRODUCT=c8``) and the level's setup file.
     - every project check of ``make signoff`` on both products
   * - R30-4
     - medium
     - ``nene_rx_c8``'s configuration has no ``[power] sources``, so
       sign-off would feed the top over every strap, where the plan feeds
       it where the chip's grid meets it.
     - The sources are written from its routed DEF by
       ``scripts/power_sources.py``, as for ``nene_rx``.
     - ``ir`` of sign-off at ``nene_rx_c8``
   * - R30-5
     - medium
     - The top's spare goal of 144,200 um2 came from an underived estimate
       of 140,000 um2, below the plan's own 146,000 um2, and both levels'
       goals with and without spares were equal.
     - The estimates are the plan's (105,000 and 146,000 um2) plus 5%, and
       the goal without spares is that less the band's top, until the
       first routed layout sets the cell area goal.
     - ``cell_area`` of ``make check-spares`` on both derivative levels
   * - R30-6
     - low
     - The plan gave 19 rows under the macro's halo (18), a region 540 um
       wide (538.68 um) and three different macro areas.
     - Figures corrected for the final outline (16 rows, 541 um) and the
       macros' LEF sizes (190,713 and 284,538 um2).
     - none; text
   * - R30-7
     - low
     - The plan put the 256-word macro's read address on the east and
       bottom edges only; its ``addr1[0]`` is on the top edge.
     - The Memories section and the derivative's macro paragraph say so.
     - placed layout of ``rx_lane_c8`` with no unrouted macro pin

Not shown by the reviewer: whether 18 spare clusters or so meet the
partition's lower area bound, the spare reaches on the derivative's own
slacks, the route lead of the H at the shorter arms, the derivative top's
power and standby, and the partition's static drop.

Review of the AXI write fix
---------------------------

One reviewer, with the requirements, the plan's Resets and Lane interface
registers sections, the interface document's AXI sections, the RTL of the
slave, the register file, the lane banks' write bus and the command
strobes, the netlist check and the crossing entry, worked the fix through
cycle by cycle and in zero-delay simulations of the top of its own. The
review ran after the fix was committed and the tops were laid out, and
before the bench was brought up to date. It found the fix itself in
agreement with the documents: over 42 times of the AXI reset's fall around
the accepting edge, a write acted exactly when its handshake took place,
with the values at the ports at that edge, and the values that a master
drives during its reset never reached a register. The edge take (4 cycles
after the accepting edge), a lane word at T+3 and T+4, and a read returning
the new value from the edge after the register changes agreed with the
RTL. Its findings and their fixes:

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - W40-1
     - high
     - The top bench still expected a write to act at its accepting edge,
       and a write met by the AXI reset to act without its handshake. Six of
       the 15 bench items failed at both tops (registers, reset_master,
       reset_axi, eyescan, lanes, training).
     - The bench's model puts a write's effect one ``s_axi_aclk`` cycle
       after the accepting edge, and a write with no handshake never acts.
     - ``bench`` of sign-off at both tops
   * - W40-2
     - medium
     - A W1C of ``IRQ_STATUS[1]`` and a read of ``IRQ_STATUS``, both
       accepted at the edge at which a ``line_abandon`` event sets bit 1.
       The read returns the bit clear, and the W1C clears it one edge
       later, so the event is never seen. Before the fix the W1C acted at
       the accepting edge and the event won.
     - No change of the RTL, since software that clears only the bits that
       it has read set never meets the case. The interface document
       (Requests that meet) gives the outcome.
     - the registers run's W1C sweep
   * - W40-3
     - medium
     - The netlist check passed four wrong tops: the deciding flop taken
       from the internal ready alone, the lanes' write flag made
       combinational from it, a second deciding flop, and the write
       registers loading in every cycle. The first and the last let a
       master's values during its reset, or after its handshake, reach a
       register in simulation.
     - The check requires exactly one deciding flop, which samples the
       synchronizer, feeds only flops on its own clock net, and write
       registers that load with the internal ready. The first, second and
       fourth cases, synthesized, fail on their rule.
     - ``make check-axi-reset`` and its broken netlist
   * - W40-4
     - low
     - A register that samples ``s_axi_aresetn`` itself, not through the
       synchronizer, passed the check.
     - Every load of the port outside the synchronizer fails.
     - the broken netlist of ``make check-axi-reset``
   * - W40-5
     - low
     - The plan and a comment said that the slave's write registers hold
       until the next write is accepted. They also load at an edge with
       ``AWREADY`` up and no handshake, as under the AXI reset.
     - Text: they load at the end of every cycle with ``AWREADY`` up.
     - none; text

Not run by the reviewer: the layout-level checks, timing of the write
registers' paths to the four banks, and the behaviour of the deciding flop
inside its setup and hold window, which a zero-delay simulation cannot
show.
