Design review
=============

The plan was reviewed against the requirements before design work, and the revised plan was reviewed again.
Every row below is a fault that was shown with a concrete case, worked step by step through the plan. Rows R1 to
R15 come from the first review and rows S1 to S6 from the second. Row M1 is a counterexample found by the message
model. Every fix is part of Specification, and where a later change replaced a fix, the row gives the fix as it
now stands. The status gives the result of the covering runs, which Specification lists under Verification. Rows T1 to
T3 come from a third review of the two-page staging and the descriptor front FIFO, read against the requirements
and the changed specification. The fixes of T2 and T3 are made and their runs pass. T1 is open, and its capacity is stated as a figure.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 18 8

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - serious
     - Two one-beat fragments of connection 9 on consecutive beats. The second looked up the residue cache
       before the first had written its partial line, so the bytes of one line ended in two entries or left out
       of order.
     - The cache is looked up in S4 and written in S5, after the message offset is known. A fragment whose
       connection is in S5 takes the entry being written, and a connection in S1 to S3 is never a spill victim.
     - Bench run ``spill``, pipeline model
     - pass
   * - R2
     - serious
     - A WRITE of 4,112 bytes ends with 16 bytes in one line. Parking them in the residue cache waits for a
       fragment that never comes, and emitting them gives two lines from one beat with no room for the second.
     - The last fragment of a message always emits its tail line. A line FIFO that takes two lines a cycle
       follows rotator A, and its fill is counted in admission.
     - Bench runs ``chains`` (messages of 1 to 8 bytes past a line, then silence or a new message) and
       ``workload``
     - pass
   * - R3
     - serious
     - A compound of three 120-byte commands puts headers in lanes 0, 24 and 16. For lanes 16 and 24
       NextCommand lies in the connection's next line, so reading it from the header's line loads a wrong
       distance.
     - The walker keeps the header offset in its live state and in the context, and takes NextCommand, the
       flags and the identifiers from the following lines of that connection, found by their line number.
     - Bench run ``chains``
     - pass
   * - R4
     - serious
     - A 64 KiB WRITE in back-to-back 1,364-byte fragments reads its context before the previous fragment has
       written it back. One-beat fragments on one slot parity overflow a two-entry write buffer before the
       ingress reacts.
     - The live context is held in flops and forwarded by slot from the update stage and the write buffer.
       Consecutive fragments of one connection skip the read and the write. The write buffer is protected by
       ``walker_room`` (14 entries). One-beat fragments of different connections on one context macro run at
       one per two cycles, a stated limit.
     - Bench runs ``chains`` and ``context``, pipeline model
     - pass
   * - R5
     - serious
     - An ``ENABLE`` followed by a fragment on the next beat reaches S1 before the new row. A ``DISABLE`` or slot
       reassignment in mid-message leaves the residue, the open page and the context behind.
     - ``rx_tready`` is held while a configuration packet executes, after the pipeline has drained. ``ENABLE``
       and ``DISABLE`` abort the message, close its page with an aborted ``PAGE`` descriptor and clear the
       residue entry, and ``ENABLE`` also clears the context slot.
     - Bench run ``config``, message model
     - pass
   * - R6
     - serious
     - A fragment with DataLength 1,000 ends after 264 bytes. The advance of 1,000 bytes is already committed,
       the next fragment lands 736 bytes too far, and nothing marks the connection.
     - DataOffset, RemainingDataLength and the received length are checked. A length mismatch at the last beat
       writes the error mark in that beat's free S4 slot, the connection drops fragments until it is enabled
       again, and the error is reported. A malformed NextCommand ends the chain.
     - Bench run ``errors``
     - pass
   * - R7
     - serious
     - With 4 residue entries and a fifth connection, the spill decided in S1 stops the port one beat too late,
       and the evicted connection's next fragment passes its own spill line.
     - The spill is decided in S5 with one entry always free. A waiting spill line is searched like an entry, so
       a continuation merges into it. The spill line is counted in the line FIFO's room.
     - Bench run ``spill`` (``RESIDUE_ENTRIES`` 4), residue-size simulation at 8 and 12, pipeline model
     - pass
   * - R8
     - serious
     - With the 236 um by 157 um core, the south macro row (state RAMs, both context RAMs, two staging RAMs and
       their channels) needs 233.8 um, which overflows the core if the cell area comes out only 3.5% below the
       estimate.
     - Context RAM 1 moves to the north row. The rows need about 189 um and 182 um, and the regions are cut at
       the macro edges.
     - Floorplan check, also run on a floorplan with a narrowed channel, which must fail
     - run in CI
   * - R9
     - serious
     - The context needed about 372 bits against 256, and two units wrote one state row at different pipeline
       positions.
     - Every memory has one owner. The state row is split into a reassembly half and a page half. The context
       keeps SessionId, TreeId and the volatile half of FileId, and 96 bits of walker state. The widths rest on
       three stated bounds: 52-bit host addresses, messages of at most 1 MiB and at most 7 bytes of padding.
     - Field budgets in Specification, bench runs ``errors`` and ``post_empty`` at each bound and past it
     - pass
   * - R10
     - moderate
     - The drop budget gave 4 mV to M9 and M8 and 7.8 mV to M4 to M1. At 86 mW (2.3 W/mm\ :sup:`2`) and 7
       bumps on a rail, a mesh to M9 drops about 13 mV in the top layers alone.
     - The budget is split as 11.8 mV on M9 and M8, 3 mV on M7 to M5 and 2 mV on M4 to M1. Each bump is fed
       across its whole pad, and repair starts at the top layers.
     - Early drop run on the floorplan grid, then sign-off's drop check on the power virus
     - not yet run
   * - R11
     - moderate
     - With ``pay_tready`` low for 200 cycles a page descriptor left while its data sat in staging. A FLUSH
       after a WRITE could overtake the WRITE's last page descriptor, and an 8-byte WRITE across a page boundary
       needs two descriptors in one cycle.
     - Every descriptor passes one merge point in stream order, two a cycle, counted in admission. A ``PAGE``
       descriptor leaves after its last payload beat. Eight posted buffers are prefetched.
     - Bench run ``backpressure``
     - pass
   * - R12
     - moderate
     - Synchronous reset behind group clock gates. The enables are 0 during reset, so the residue valid bits
       never see a reset edge and keep power-up or scan values.
     - The enable of every clock gate in the RTL is ORed with ``rst``, so the registers behind it see every
       edge of reset. The minimum reset is 8 cycles of ``clk``.
     - Reset simulation, sign-off gate simulation from random starts, bench run ``reset``
     - bench passes, reset simulation run in CI, gate simulation not yet run
   * - R13
     - moderate
     - In ``func``, ``scan_in`` and ``scan_out`` had no delay, so their endpoints were unconstrained.
     - ``scan_in`` and ``scan_out`` get 470 ps outside against ``clk`` in ``func``, and the flow closes with
       ``test_mode`` and ``scan_en`` free.
     - Sign-off's early check in CI, in both modes
     - run in CI
   * - R14
     - minor
     - Leaving test mode with ``rst_n`` high runs the block from shifted flop values with no sweep.
     - ``rst_n`` must be low across the fall of ``test_mode`` and for its minimum length after.
     - Bench run ``reset``
     - pass
   * - R15
     - minor
     - Hold buffers at the SRAM inputs and on scan paths add about 10,000 cells that the 50,000 left out.
     - Logic cells are counted at synthesis without buffers, and the floorplan is sized from the synthesized
       cell area at 56%, so the buffers of repair and scan come on top of it.
     - Flow synthesis and placement, utilization 61.6% after placement
     - pass
   * - S1
     - serious
     - The posted buffers run out during a WRITE. Nothing behind the port can stall, so the payload is lost.
     - Admission counts posted buffers. ``rx_tready`` is low while fewer than ``POST_RESERVE`` (86 at the default) are held.
       An eight-frame prefetch, refilled every cycle, keeps frames ready for the splitter.
     - Bench runs ``post_empty`` and ``backpressure``, at seeds 1 to 100
     - pass
   * - S2
     - serious
     - A legal SMB Direct message without payload (DataLength 0, 20 bytes) marks the connection in error.
     - A fragment with DataLength 0 does credit accounting only.
     - Bench run ``credits``
     - pass
   * - S3
     - serious
     - Nothing replenishes receive credits, so every connection stops once its first credits are used.
     - A transferred credit return adds one credit, held in a pending counter per slot and added in S3.
     - Bench run ``credits``
     - pass
   * - S4
     - serious
     - Re-enabling a connection leaves the old message's context live in the walker.
     - Configuration waits for the walker and splitter to drain, aborts, then clears the residue, the context
       (the RAM row and any live or buffered copy) and the page state.
     - Bench run ``config``
     - pass
   * - S5
     - moderate
     - Closing a staging bank at every fragment end prevents full rate for short fragments.
     - Staging is one circular buffer counted in lines and used by every connection, and a carry cache keeps
       each connection's unfinished host line. The staging holds one page, where two are required.
     - Bench runs ``workload`` and ``power_virus``
     - in part
   * - S6
     - moderate
     - The residue cache spills as soon as ``RESIDUE_ENTRIES`` connections hold partial lines, one fewer than
       stated.
     - The cache has ``RESIDUE_ENTRIES`` + 1 physical entries, and so has the carry cache of the splitter.
     - Bench run ``spill``, residue-size simulation at 8 and 12
     - pass
   * - M1
     - serious
     - ``ENABLE`` cleared a slot's pending count while credit returns of its previous owner were still queued,
       and their later transfer landed on the new connection. A connection enabled again on another slot lost
       a credit and was marked ``NO_CREDIT``, and a second connection on the old slot gained a credit that its
       peer never had.
     - Every configuration step waits until ``rge_credit`` is idle, with its queue and skid empty, so every
       return has been transferred and counted before ``ENABLE`` clears the count.
     - Message model (``RETURN_DRAIN``), bench runs ``credits`` and ``config``
     - pass
   * - T1
     - moderate
     - Two connections alternate fragments with 40 bytes of WRITE data at odd file offsets (the
       ``short_fragments`` stream) while ``pay_tready`` is low. Every host line follows a line of the other
       connection, so each one starts a run. ``outq_room`` falls once 43 runs wait, and after 100 cycles of
       ``rx_tready`` low 64 lines were staged (52 runs) and 5 read ahead. That is half a page, against the two
       pages of the requirements and the 199 lines that ``staging_full`` holds with long runs. In this traffic
       no more than ``RUN_ENTRIES`` lines (128 at the default) can ever be staged.
     - Key the table by page instead of by run. A page entry holds the frame, and each line keeps its line in
       the page (7 bits) with its flags, so interleaved connections take one entry per open page and admission
       counts pages, two a record. Otherwise Specification, section Staging, and Interface must give 42
       waiting lines as the capacity for interleaved traffic.
     - Bench run ``staging_full`` measures the two-connection stream beside the long one (72 and 199 lines on
       commit 3c70e68), and Interface, section Staging capacity, states both figures. Since commit 9d5f17a the
       run table has 42 entries above its reserve at every size, and ``staging_interleaved`` holds the
       two-connection stream to a mean of at least 68 lines at 4, 8 and 12. The table is still keyed by run, so
       the 170 lines are not reached with interleaved connections
     - open, stated as a figure
   * - T2
     - moderate
     - A ``pay_`` stall leaves 44 lines staged, so the writer is at line r + 44, in the macro of the reader's
       line r. One host line then arrives every second cycle. In cycle k line r + 44 is written and the read of
       r waits, in k + 1 line r is read, and in k + 2 line r + 45 goes to the macro of r + 1, so that read
       waits too. The free cycles only make up the lost reads, and the 44 lines stay staged with
       ``pay_tready`` high for as long as the traffic lasts. Eight connections with line-aligned fragments of
       one or two lines (0.75 host lines a cycle) kept 45 lines staged for 18,000 cycles after a stall of 150
       cycles, with 1,488 reads lost to writes. Each ``PAGE`` descriptor then waits about 60 cycles longer, and
       the frozen runs nearly fill the run table, so the next short stall drops ``outq_room`` at once. Under
       the same rule, host lines in the repeating pattern 2, 0, 1, 0, 1, 0, 2, 2 (one a cycle) let the reader
       read in every second cycle only, and staging fills until ``rx_tready`` falls with every output ready.
     - The read wins, and a write to the macro being read waits one cycle in a one-line register. The writer
       never writes one macro in two consecutive cycles, because its line index advances in every cycle with
       lines, and the reader has moved on to the next macro, so the waiting line always goes in the next
       cycle. The staged count and the ``PAGE`` stamp include the waiting line.
     - Admission stream ``drain`` (eight connections, 150-cycle stall, back to two lines staged 142 cycles after
       the stall). Bench run ``backpressure`` extended with the eight-connection stream and a stall of 150
       cycles, failing while any line is still staged 1,000 cycles after the stall (112 cycles on commit 3c70e68)
     - pass
   * - T3
     - moderate
     - ``desc_tready`` is low from reset, and 400 buffers with address bits 11 to 0 not 0 are posted back to
       back. ``buf_tready`` stays high, since discarded buffers are not held. The ``BAD_BUFFER`` errors fill
       the descriptor queue and the ``desc_`` skid until ``outq_room`` falls, and the rest wait as a count
       in ``rge_outq`` for the room, which saturates at 255. About 70 errors are dropped with no descriptor and
       no ``ERRORS`` count. The stream ends with 330 errors for 400 bad buffers.
     - ``rge_outq`` registers a room for the waiting count, and ``rge_postq`` holds ``buf_tready`` low while
       252 or more errors wait. This leaves room for the four buffers that can still be transferred after the
       count is registered. Specification, section Descriptor queue, gives the wait and the limit.
     - Admission stream ``bad_buffer`` (400 errors for 400 bad buffers). Bench run ``post_empty`` extended
       with 400 bad buffers while ``desc_tready`` is low, every error counted
     - pass

The first review also recomputed these budgets and found that they close: the macro area, the outline and the
15 bumps, the port pins on every edge, routing across the middle band, about 715 ps of logic per stage at SS, the
SRAM read path, the S3 update (about 540 ps), the walker loop (about 360 ps) and a rotator (about 470 ps) each in
a stage of its own, every port budget, the reassembly bound of 6 cycles, and 16 chains of about 625 flops. It also
worked four back-to-back fragments of one connection through the state pipeline, each taking its predecessor's
row by forwarding. The size, outline, bump and chain figures have since been derived again from the synthesized
block, and Specification gives them as they now stand.
