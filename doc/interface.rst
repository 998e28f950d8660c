.. ============================================================================
.. interface.rst  Linden-ANMF ports, registers and protocols
.. ============================================================================

=====================
Linden-ANMF Interface
=====================

1. Ports
========

The block ``anmf`` takes range-cell vectors on a sample stream from the north
edge, sends detection reports on a report stream to the south edge, and is
programmed over a register ring on the west edge. The arithmetic behind the
reports is defined in the Linden-ANMF Detector Specification, section 2. The
ports are given in the following table.

==================  ===  =====  ==========  =====  ==================================================
Port                Dir  Width  Clock       Edge   Function
==================  ===  =====  ==========  =====  ==================================================
``clk_core``        in   1                  west   core clock, 115 MHz
``clk_ring``        in   1                  west   register ring clock, 25 MHz
``rst_core_n``      in   1      async       west   core reset, active low
``rst_ring_n``      in   1      async       west   ring reset, active low
``sample_valid``    in   1      clk_core    north  sample word valid
``sample_ready``    out  1      clk_core    north  sample word accepted
``sample_first``    in   1      clk_core    north  pulse 0 of cell 0 of a sweep
``sample_data``     in   32     clk_core    north  I in [31:16], Q in [15:0], two's complement
``report_valid``    out  1      clk_core    south  report word valid
``report_ready``    in   1      clk_core    south  report word taken
``report_data``     out  64     clk_core    south  report word
``ring_in_valid``   in   1      clk_ring    west   ring word valid, from the previous slice
``ring_in_data``    in   32     clk_ring    west   ring word
``ring_out_valid``  out  1      clk_ring    west   ring word valid, to the next slice
``ring_out_data``   out  32     clk_ring    west   ring word
``scan_en``         in   1                  west   scan shift enable
``test_mode``       in   1                  west   clock gates open, reset synchronizers bypassed
``scan_in``         in   8                  west   scan chains 0 to 7
``scan_out``        out  8                  west   scan chains 0 to 7
==================  ===  =====  ==========  =====  ==================================================

In functional use ``scan_en`` and ``test_mode`` are held at 0. A transfer on
either stream takes place at a rising edge of ``clk_core`` at which valid and
ready are both 1. No port accepts or offers a transfer while the logic behind
it is in reset.

2. Sample stream
================

2.1 Transfers
-------------

``sample_ready`` is 0 while the core is in reset, while the core does not run
(its copy of CONTROL.enable or its steering valid flag is 0), and while the
snapshot ring has no free vector. Otherwise it is 1, at most one cycle
after the last of these conditions ends. The source may raise or drop
``sample_valid`` in any cycle. With ``report_ready`` held at 1 the block
sustains one vector (8 words) per 128 ``clk_core`` cycles. Faster input is absorbed by the ring of 128
vectors, less the vectors still in use, and is then held off by
``sample_ready``.

2.2 Vectors and sweeps
----------------------

A vector is 8 consecutive accepted words, pulse 0 first. A sweep is
32 x (GEOMETRY + 1) vectors, and cells are numbered from 0 within it.
``sample_first`` must be 1 on pulse 0 of cell 0 of every sweep and 0 on every
other word.

When the core starts to run, the block accepts and discards words
(``sample_ready`` = 1) until a word with ``sample_first`` = 1 arrives. That
word is pulse 0 of cell 0. From then on, a word whose ``sample_first`` does not
match its position sets STATUS.FRAMING. The block keeps counting and does not
realign. To recover, the source corrects its framing and the host clears
CONTROL.enable and sets it again. The next start waits for ``sample_first``
once more.

3. Report stream
================

3.1 Transfers
-------------

``report_valid`` is 0 while the core is in reset. Once ``report_valid`` is 1,
it and ``report_data`` hold until the transfer, unless the core is reset.
``report_ready`` may be held at 0 for any time. No report is lost under
back-pressure. The lane stalls instead, the snapshot ring fills and
``sample_ready`` falls. When the core stops running, the reports already
queued are still delivered.

3.2 Content and order
---------------------

A report is sent for every cell and bin that meets the detection rule with
the threshold of its segment and whose bit in the segment's BIN_MASK is 0,
and for no other (BIN_MASK is new in release 1.2, section 5.4). The fields of ``report_data``
(range, bin, e1, m1, e2, m2, with bit 44 at 0) are given in the Linden-ANMF
Detector Specification, section 2.10. Reports leave in cell order, bins in
order within a cell, and sweep after sweep. The range field counts from 0 at
the word that carried ``sample_first``.

The expected reports follow from the accepted words, the GEOMETRY in force
while running, the LOADING and THRESHOLD captured at each segment start, and
the steering set active when the whitener starts each segment. From release
1.2 the BIN_MASK captured at each segment start is part of this list. A
segment start is the start of its Cholesky step.

4. Register ring
================

4.1 Frames
----------

The ring carries 32-bit words on ``ring_in_valid`` and ``ring_in_data``. A
frame is two consecutive valid words, a header and a data word, followed by at
least one idle cycle (``ring_in_valid`` = 0). The word phase obeys these
rules:

* An idle cycle resets the word phase, and the first valid word after an idle
  cycle is a header.
* A lone word followed by an idle cycle is discarded.
* A third consecutive valid word is a protocol error, and the whole run of
  words is ignored until the next idle cycle.
* After a ring reset the slice decodes nothing until it has seen an idle
  cycle.

The header fields are given in the following table.

=========  ==================  ====================================================
Bits       Field               Use
=========  ==================  ====================================================
[31:30]    op                  01 write, 10 read, 00 and 11 ignored
[29:24]    slice address       compared with ``SLICE_ADDRESS``
[23:16]    register address    section 5
[15:0]     (free)              forwarded unchanged and otherwise ignored
=========  ==================  ====================================================

4.2 Forwarding and reads
------------------------

The slice forwards every word one ``clk_ring`` cycle later
(``ring_out_valid`` is ``ring_in_valid`` delayed, and the data likewise). The
only word it changes is the data word of a read addressed to it, which is
replaced by the register value as it stands in the cycle in which that data
word arrives. The replacement is made while the word passes, so a third word
that then makes the run malformed does not undo it, and the host must discard
the read data of a malformed run. Frames addressed to other slices, and
ignored operations, pass unchanged.

4.3 Writes
----------

A write takes effect in the cycle after the idle cycle that closes its frame,
so a malformed run is never applied. With a header in cycle t, its data word
in cycle t + 1 and an idle cycle in t + 2, the register holds its new value
from cycle t + 3, and a read whose data word arrives in t + 4 returns it.

Writes to CONTROL, THRESHOLD, LOADING, GEOMETRY, STEER_DATA, COMMIT and
BIN_MASK use the channel to the core. Such a write frame must start at least 10 ``clk_ring``
cycles after a STEER_DATA write and at least 8 cycles after any other of
these writes, and writes at these spacings are never dropped for a busy
channel, except during the re-send after a reset (section 7.2). A channel
write that starts closer is taken, or dropped with ERROR, which is free. A
write that uses the channel while it is busy is dropped and sets
STATUS.ERROR.
The core copy of a register changes within 86.3 ns of the ring register. The
derivation of both figures is given in the Linden-ANMF Detector
Specification, section 5.3.

5. Registers
============

5.1 Register map
----------------

The registers are given in the following table. Bits that are not listed read
as 0 and are ignored on writes. Other addresses ignore writes and read as 0.

=======  ===============  ============  ==========  =============================================
Addr     Name             Access        Reset       Fields
=======  ===============  ============  ==========  =============================================
0x00     CONTROL          RW            0x0         [0] enable
0x01     STATUS           RO, W1C       0x0         section 5.2
0x02     THRESHOLD        RW            0xFFFF      [15:0] eta
0x03     LOADING          RW            0x0         [29:0] loading
0x04     GEOMETRY         RW            0x2         [10:0] segments per sweep minus 1, 2 to 2047
0x05     STEER_INDEX      RW            0x0         [5:0] element index, bin x 8 + element
0x06     STEER_DATA       WO, reads 0   none        [31:16] I, [15:0] Q
0x07     COMMIT           WO, reads 0   none        any value requests a commit
0x08     BIN_MASK         RW            0x00        [7:0] bit n stops the reports of bin n
                                                    (release 1.2)
=======  ===============  ============  ==========  =============================================

A STEER_DATA write stores the element STEER_INDEX in the idle steering bank
and then increments STEER_INDEX, which wraps from 63 to 0. A dropped
STEER_DATA write leaves STEER_INDEX unchanged. A write to STEER_INDEX does not
use the channel and is never dropped. THRESHOLD and LOADING apply from the
next segment start, GEOMETRY is accepted only while CONTROL.enable is 0, and a
commit makes the loaded bank active at the next segment that the whitener
starts, or at once while the core is not running. BIN_MASK applies from the
next segment start, like THRESHOLD (section 5.4).

5.2 Status bits
---------------

The STATUS fields are given in the following table. A write of 1 to a sticky
bit clears it, and a write of 0 leaves it. When an event and a clearing write
fall in one cycle, the event wins.

=====  ==================  ======  ==================================================================
Bit    Name                Access  Set while, or set when
=====  ==================  ======  ==================================================================
0      ERROR               W1C     a write is dropped or a commit is rejected (section 5.3)
1      CORE_RESET          W1C     the ring slice sees a core reset begin, once per reset, so a
                                   clear during the reset holds (0 after a reset of both, and free
                                   for a core reset that begins within 5 ``clk_ring`` cycles after
                                   ``rst_ring_n`` rises)
2      FRAMING             W1C     an accepted word has a wrong ``sample_first``
3      COMMIT_PENDING      RO      a COMMIT write is accepted, until the core applies or rejects it,
                                   or the core is reset, and while the core reports a pending commit
4      STEER_VALID         RO      the core holds a committed steering set
5      BUSY                RO      a transfer to the core is outstanding, or the re-send after a reset
                                   is in progress
6      RUNNING             RO      the core runs (enable and steer valid)
=====  ==================  ======  ==================================================================

STEER_VALID, RUNNING and the events behind FRAMING and the commit bits reach
the ring through the status channel, and STATUS shows them within 800 ns
(20 ``clk_ring`` cycles) of the change in the core.

5.3 Dropped writes
------------------

A dropped write changes no register and sends nothing to the core. The cases
that drop a write or reject a commit, each of which sets ERROR, are given in
the following table.

======================================  =====================================================
Write                                   Dropped or rejected when
======================================  =====================================================
any write that uses the channel         the channel is busy
STEER_DATA, COMMIT                      COMMIT_PENDING is 1, or the core is in reset
GEOMETRY                                CONTROL.enable is 1, or the value is below 2
COMMIT (in the core)                    not all 64 elements were written since the last
                                        applied commit or core reset
======================================  =====================================================

A rejected commit clears COMMIT_PENDING and leaves the active bank and the
record of written elements as they were. The missing elements can then be
written and the commit repeated.

5.4 BIN_MASK (release 1.2)
--------------------------

BIN_MASK stops the reports of chosen Doppler bins, for example bin 0 in sea
clutter or a bin that holds a fixed interferer. When bit n is 1, no report
of bin n leaves the block. The statistic of a masked bin is still computed,
and a masked result leaves the detector like a result below threshold, so
back-pressure, the stall rule and the sustained rate of one vector per 128
``clk_core`` cycles are the same for any mask, all ones included.

A BIN_MASK write is a channel write like a THRESHOLD write. It obeys the same
spacing (a write frame at least 8 ``clk_ring`` cycles after a channel write
other than STEER_DATA, and 10 after STEER_DATA), is dropped with ERROR while
the channel is busy, and reaches the core copy within 86.3 ns. Reads return
the ring register, which changes when the write is accepted, whether or not
the core copy has changed yet. The core copy is captured at each segment
start, in the same cycle as THRESHOLD, and every report of that segment uses
the captured mask. The core copy is 0 after a core reset and is restored by
the re-send (section 7.1).

6. Shared resources and order
=============================

Several requests can meet on one address or resource. The outcome in each case
is given in the following table. Where the outcome is free, a test must accept
either result.

===============================  ======================================  ==========================================
Resource                         Requests that meet                      Outcome
===============================  ======================================  ==========================================
Snapshot port A                  writer write and lane read in one       writer first, and the lane read waits for
                                 cycle                                   its grant (never the same vector)
Snapshot ports A and B           writer write and engine read            never the same vector, both proceed
Covariance slot                  a vector needs a slot still held by     the engine waits until that segment is
                                 the segment four earlier                factored, and the ring may fill
Factor bank                      engine write of segment n, reads of     the engine waits until the lane has
                                 segment n - 2                           finished segment n - 2
White bank                       whitener write of segment n, lane       cannot meet, because the whitener starts
                                 reads of segment n - 2                  only after the factor of n is written
Steering memory                  steering write and whitener read        whitener first, the write waits for at
                                                                         most 8 ``clk_core`` cycles and the
                                                                         channel stays busy
Active steering bank             commit and a whitener segment start     the bank swaps at the next whitener start,
                                                                         never during its reads
Active steering bank             COMMIT and a ring reset within 86.3 ns  the commit is applied or discarded, which
                                 of its acceptance                       is free
Channel                          channel write while busy                dropped, ERROR
Commit                           STEER_DATA or COMMIT while pending      dropped, ERROR
THRESHOLD, LOADING               change and segment start                the core copy at the Cholesky start
                                                                         applies, and a change arriving in the
                                                                         same cycle applies to the next segment
THRESHOLD, LOADING               change sent near a segment boundary     which segment first sees it is free
BIN_MASK                         change and segment start                as THRESHOLD: the core copy at the
                                                                         Cholesky start applies to every report of
                                                                         the segment, and a change arriving in the
                                                                         same cycle applies to the next segment
BIN_MASK                         change sent near a segment boundary     which segment first sees it is free
BIN_MASK                         write while the channel is busy         dropped, ERROR, ring register and core
                                                                         copy unchanged
BIN_MASK                         read in the cycles of a write           the ring register as it stands when the
                                                                         data word arrives (section 4.3)
BIN_MASK                         write during the re-send                dropped with ERROR if the channel is
                                                                         busy, else applied and sent, so the core
                                                                         copy ends equal to the ring register
Report FIFO                      results and a full FIFO                 no loss, the lane stalls, the ring fills
                                                                         and ``sample_ready`` falls
CONTROL.enable                   enable cleared during a segment         queued reports are delivered, and whether
                                                                         the reports of cells in flight appear is
                                                                         free
STATUS sticky bit                event and clearing write                the event wins
Register read                    read and a change in one cycle          the value held in the cycle the data word
                                                                         arrives
===============================  ======================================  ==========================================

7. Resets
=========

7.1 Behaviour at the ports
--------------------------

Each reset pin must be held low for at least 160 ns with both clocks running,
alone or together with the other. The derivation is given in the Linden-ANMF
Detector Specification, section 5.5. What is seen at the ports and registers
is given in the following table.

=============  ===================================================  ===================================================
Reset          During the reset                                     After its release
=============  ===================================================  ===================================================
core alone     ``sample_ready`` and ``report_valid`` are 0, and     The slice sends CONTROL, THRESHOLD, LOADING,
               queued reports are lost. The ring forwards and       GEOMETRY and BIN_MASK again, in this order.
               decodes as usual. By the fourth rising edge of       STEER_VALID is 0, so the core does not run
               ``clk_ring`` after the pin falls, CONTROL.enable     until all 64 steering elements are written and
               reads 0, CORE_RESET is set and COMMIT_PENDING is     committed and enable is set.
               cleared. STEER_DATA and COMMIT writes are dropped
               with ERROR.
ring alone     ``ring_out_valid`` is 0 and ring words are           Every register holds its reset value and STATUS
               neither forwarded nor decoded. The core goes on      sticky bits are 0. The slice decodes from the
               with its current settings until the re-send          first frame after an idle cycle and sends its
               arrives.                                             registers again, so enable = 0 reaches the core
                                                                    and it stops. The steering set stays valid.
both           All of the above.                                    As after power-up.
=============  ===================================================  ===================================================

7.2 First access after a reset
------------------------------

The core leaves reset at the second rising edge of ``clk_core`` after
``rst_core_n`` rises, or at the third when the pin rises too close to the
first. In the first cycle after that edge, ``sample_ready`` and
``report_valid`` are 0, and they stay 0 until the core runs again.

The ring slice leaves reset at the second rising edge of ``clk_ring`` after
``rst_ring_n`` rises, with the same exception. Words offered up to that edge
are neither forwarded nor decoded. A valid word in the first cycle after it
is forwarded but not decoded, while an idle cycle there lets the next frame be
decoded. Register reads are served from the first decoded frame.

After either reset the re-send occupies the channel, and a write that uses it
before STATUS.BUSY reads 0 can be dropped with ERROR. From release 1.2 the
re-send is five transfers (CONTROL, THRESHOLD, LOADING, GEOMETRY, BIN_MASK),
each at most 8 ``clk_ring`` cycles, so BUSY reads 1 for at most 40 cycles
(1.6 us) of re-send, where release 1.1 sent four transfers in at most 32. BUSY reads 0 while the
slice still sees either domain in reset, which lasts up to 5 ``clk_ring``
cycles after a pin rises, and only then reads 1 for the re-send. The host
must therefore wait at least 8 ``clk_ring`` cycles after the pin rises and
then read STATUS until BUSY is 0 before its first channel write. STEER_DATA
and COMMIT writes are dropped while the slice still sees the core in reset.
Writes to CONTROL, THRESHOLD, LOADING, GEOMETRY and BIN_MASK in that time
either change the ring registers and reach the core with the re-send, or
are dropped with ERROR, and which of the two happens is free. After a ring
reset alone the re-send has begun before the first write frame can be
accepted, so such a write is dropped with ERROR. The core still does not
run after a core reset, because its steering set is no longer valid.
