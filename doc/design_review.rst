Design review
=============

The plan was reviewed before design work by readings that had no part in it
and were given only the requirements and the plan. Each worked concrete cases
through it by hand. A second reading later added three cases on resets and
configuration errors (R12 to R14). The change that assigns codes one table at
a time was read the same way, given only the specification and the change,
and added B1 and B2. The four-engine derivative was read the same way, given
the requirements and its plan, and added Q1 to Q4. The functional ECO of
``bse_quad`` (release 2.1) was read the same way, given the requirements, the
plan, and the released interface, specification, dispatcher and arbiter, and
added E1 to E5. E1 and E2 are faults of the released dispatcher, which ``bse``
1.1 shares. The speed grade of ``bse_quad`` at 1.6 GHz (release 3.0) was read
the same way, given the requirements, the plan, 2.1's margin tables, RTL,
constraints and limits, with 2.1's delays at 625 ps, and added S1 to S5. The
first full pass of release 3.0 was read the same way, given its run record and
sign-off reports, and added F1 to F6. The findings, the fix now in the design and
the test or run that covers each are listed below. Bench runs are named by
their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A block with no zero runs and 50 or 100 stored symbols. EOB alone forms
       the last group, which has no stored word to carry its selector.
     - high
     - Every pass appends EOB as a virtual symbol for cost and count. The last
       group's selector is held in a register.
     - ``test=edges`` (49, 50, 51, 99, 100 and 101 stored symbols), checked
       against the model, and the model's round trip through a bzip2 decoder
   * - R2
     - A 32 KiB block followed by 1-byte blocks on other engines. The short
       blocks finish first and the tag cannot restore the order.
     - high
     - Packets leave in dispatch order through the order queue. The length is
       carried as *n* - 1 in 15 bits.
     - ``test=order``
   * - R3
     - A 32 KiB block of random bytes. bzip2's heap build does not fit the
       rebuild budget.
     - high
     - Counting sort on a 6-bit key and a two-queue merge, with the worst case
       stated in the specification.
     - ``test=workload`` (figure ``block_cycles`` against 236,608)
   * - R4
     - Two blocks in a row on one engine with the kit's macro models, which OR
       each write into the old word and start unknown.
     - high
     - The project's own macro models (a write replaces the word), checked
       against the LEF pins, named to sign-off.
     - ``test=workload`` (two blocks on every engine), gate-level runs from
       random starts, ``scripts/check_macro_pins.py``
   * - R5
     - ``out_rst_n`` alone with words queued: the write side sees the read
       pointer jump. ``core_rst_n`` alone sends stale words without ``tlast``.
     - high
     - Both resets are synchronized into both clocks, the FIFO is cleared on
       both sides by a handshake, and a cut packet ends with an abort word.
     - ``test=reset_core``, ``test=reset_out``, ``test=reset_both``
   * - R6
     - An idle engine with its clock gates closed when ``core_rst_n`` asserts.
       Gated flops see no clock and stay unknown.
     - medium
     - Every clock-gate enable is forced on while its domain is in reset.
     - four-state reset simulation (``tests/reset_x_tb.sv``, ``make reset-check``);
       sign-off's gate-level runs of every bench case on the synthesized and
       routed netlists, each from three random starts and from all ones,
       ``test=random_start`` among them (runs 008 and 011)
   * - R7
     - ``core_rst_n`` falls just before an edge while valid and the registered
       ready are 1, so the front end counts a beat that is lost.
     - medium
     - ``s_axis_tready`` and ``m_axis_tvalid`` are ANDed with their own
       domain's synchronizer outputs, which assert asynchronously.
     - ``test=reset_core``, ``test=reset_out``
   * - R8
     - A configuration enabling no built engine, then a block. The block waits
       for an engine and holds back the configuration that would enable one.
     - medium
     - Enables are masked with the built engines, and a configuration that
       leaves none enabled is ignored and answered by an error status.
     - ``test=config``
   * - R9
     - Sustained 32 KiB blocks from idle. Packets overlap the input stagger and
       the fourth block exceeds 236,608 cycles.
     - medium
     - The dispatcher paces block starts by the previous length plus 3,700
       cycles. The bound is engine time.
     - ``test=workload`` (figure ``block_cycles``)
   * - R10
     - A 1-byte block. Five tables have no non-zero count, so a build over the
       occurring symbols leaves 256 symbols without a length.
     - medium
     - Zero counts are raised to one, so every build has 258 leaves.
     - ``test=edges`` (1 and 2 bytes, single-value blocks) and the model's
       round trip
   * - R11
     - Symbol buffers in facing pairs with R0 orientation. The clock pin is
       165 um from the nearest cell and its slew far above the limit.
     - medium
     - The buffer band is flipped (MX and R180) so clock, address and enables
       are at the channel mouth, and the channels are routing-only.
     - the placed layout, ``scripts/check_floorplan.py`` (orientations and
       blockages), sign-off clock-pin slew and taps once routed
   * - R12
     - ``core_rst_n`` alone: the output domain's AND gate drops
       ``m_axis_tvalid`` between ``out_clk`` edges while the DMA runs.
     - high
     - ``core_rst_n`` reaches the output domain only through a two-flop
       synchronizer. The offered word is held until accepted, then the abort
       word is sent.
     - ``test=reset_offsets``
   * - R13
     - ``out_rst_n`` alone in mid-packet: words vanish and the remainder ends
       with a good status word.
     - high
     - The arbiter stops writing while the output side is in reset, discards
       the rest of the packet and sends one abort word.
     - ``test=reset_out``
   * - R14
     - A rejected configuration's error status has no place in the output
       order.
     - medium
     - The order queue has an entry type for it, so the status leaves in
       input order as a one-word packet with the CFG flag.
     - ``test=config``
   * - B1
     - The code phase's three steps give 20 + 2 + 514 = 536 cycles a table, or
       3,216, but the schedule stated 3,224 cycles and 26,680 for the builder's
       share of the worst 32 KiB block.
     - low
     - The specification gives 536 cycles a table and the measured 3,218 from
       start pulse to done pulse, and 26,674 for the builder's worst block.
     - ``make unit-builder`` (1,200 cases, code phase 3,218 cycles in every
       case against its bound of 3,300) and ``test=workload`` (figure
       ``block_cycles``)
   * - B2
     - The reason for keeping the sort buckets in flip-flops assumed 256
       workspace words for 258 sorted positions, with one access per scatter
       write, which cannot both hold.
     - low
     - The specification gives the workspace layout (positions 256 and 257 in
       registers) and the cost of packing weights to free words for buckets.
     - ``make unit-builder`` (every case sorts 258 leaves, checked by lengths
       against the model)
   * - Q1
     - An engine frame of 118 x 290 um, from an outline at 62% of the flat
       equivalent, leaves 26 um of rows under the 84 um codes memory and
       about 9,600 um2 of rows for 6,800 um2 of cells (71% local density),
       where ``bse`` routed only at a placement density of 0.58 with a strip
       of at least 40 um under its small memories.
     - high
     - The frame is sized from the engine's own trial placement and global
       route, and the outline follows from four frames and the strip. The
       specification gives both and the flat-equivalent utilization.
     - The engine's trial placements and routes (runs 023a to 023f: the
       plan's frame left router faults, a 44 um strip none) with no edge over
       the routing reserve, and ``make quad-check`` on the quad's outline
       (flat-equivalent utilization 54.6%)
   * - Q2
     - A boundary fault holds block 4 until block 3's status word has left.
       Four blocks are in flight and every block meets its cycle goal, but
       the rate is four blocks per 334,473 cycles (0.55 GB/s).
     - medium
     - The bench also prints the turnaround from the header of block *k* to
       that of block *k* + *E*, and the quad's goals bound it at 236,608
       cycles.
     - The workload run's figure ``turnaround_cycles`` (225,068 cycles at the
       quad), and that fault planted as a sign-off fault of the quad
       (``tests/faults/hold_block4.patch``), which raises it to 321,037 on the
       workload's blocks and fails the workload run (sign-off's ``faults``,
       run 034)
   * - Q3
     - The engine gets ``scan_in[3:0]`` and ``scan_out[3:0]`` only after
       synthesis. Sign-off simulates a hardened block as its RTL, so the
       top's gate simulation stops on pins that the RTL lacks, and the top's
       equivalence proof meets them too.
     - medium
     - The engine's RTL declares its scan ports with ``scan_out`` tied low,
       ``bse`` ties them off, the engine's configuration lists them as
       inserted, and ``bse`` is signed off again.
     - The quad's gate simulation of its final netlist (run 026), the
       engine's equivalence proof, and sign-off of ``bse`` from the same head
       with a byte-identical netlist (runs 022 and 028)
   * - Q4
     - With the dispatcher of ``bse``, engine 3 of the quad is 240 um from the
       dispatcher, and the choice of an engine, ``start_valid`` and the
       byte handshake each make a round trip within 714 ps. A plain register
       on one side would let the engine take the next beat as its header.
     - medium
     - Every dispatcher-engine and engine-arbiter handshake passes a
       two-entry register slice on the top side, with the start fields in the
       same entry as ``start_valid``.
     - ``test=burst`` (back-to-back short blocks with backpressure, every
       status word's CRC and tag checked against the model) and the other
       runs of the quad's list, and the flat timing run across the boundary
   * - E1
     - Header A (*n* = 8), its one data beat without ``tlast``, then a
       configuration with ``tlast`` = 0. ``expect_header`` takes
       ``tlast || tuser`` = 1 while the dispatcher stays in
       ``DISPATCH_DISCARD``, so the next header waits for a start that needs
       ``DISPATCH_IDLE``, and the input hangs until ``core_rst_n``. A data
       beat with ``tuser`` = 1 inside a block hangs ``DISPATCH_STREAM`` the
       same way.
     - high
     - ``expect_header`` follows ``tlast``, and a configuration taken where
       a first beat was expected keeps it set. The interface says that beats
       inside a packet are data or discarded whatever their ``tuser``.
     - The cases ``tuser_discard`` and ``tuser_data``, which hang the input
       on 2.0's RTL (the bench's watchdog, run 038) and pass on the ECO's, the
       ECO's gate simulation and the equivalence proof of its routed netlist
       (run 044)
   * - E2
     - Eight entries in the order queue, slice and skid register empty. A
       refused configuration sets ``config_offered`` and is accepted next
       cycle into the slice, and a second one into the skid register, against
       the interface's order-queue row.
     - medium
     - The registered term that admits a configuration or a header-only beat
       also requires a free entry for it and for any beat in the slice or skid
       register.
     - The case ``queue_full`` and the bench's check that no first beat is
       accepted while 24 one-word packets wait (``s_axis_tready`` stays low
       with the queue full), which fails on 2.0's RTL (run 038) and passes on
       the ECO's
   * - E3
     - CI ran the ECO's bench on the patched RTL and the ECO's routing and
       slack. A hand edit that wires the new entry bit's multiplexer to
       ``order_tail`` in place of ``order_head`` passes all of them.
     - medium
     - CI proves the ECO's routed netlist equal to the patched RTL and
       traces its scan chains.
     - CI's ECO stage, and that miswiring planted in a copy of the ECO
       script (the head entry's new bits read through two of the tail's
       decodes), which the proof refutes at ``m_axis_tdata[60]`` (``make
       eco-miswire-check``, run 039, also in CI)
   * - E4
     - A header-only beat with *n* = 1 and origin 1. "Every other field 0"
       gives ORG = 0, while the Errors row for an origin pointer not less than
       *n* gives ORG = 1.
     - low
     - The status word of a header-only packet carries ORG as for any
       header, from one more bit in each order-queue entry.
     - The case ``header_alone``, whose bad origin pointer expects ORG = 1
   * - E5
     - The arbiter that forms the status word is east of the strip's centre.
       The change adds gates there, nets from the queue head across the
       centre, and a gate on the path from the queue head to the status word.
     - low
     - The arbiter's new gates are placed east of centre and the
       dispatcher's west. The nets that now cross the centre are counted in
       the ECO's ``nets_rerouted`` goal. Entry bit 8 marks every entry
       answered without an engine, so the load of the status word keeps 2.0's
       select path, and the new bits join after the word's multiplexer.
     - The margin table's classes "order queue head to the status word" and
       "top registers, flop to flop" against 2.0's (run 045)
   * - S1
     - A pin register ahead of the slice and skid, with ready kept high while
       the skid is empty. With data offered every cycle, a beat accepted in
       the cycle in which ready falls finds both places full, and a header
       can be accepted while a header-only beat in the pin register takes
       the eighth queue entry.
     - high
     - A three-place input buffer (pin register, slice, skid). The registered
       ``s_axis_tready`` rises only where at most one place stays full after
       the edge, and ``start_possible`` and the admission count the pin
       register.
     - The locked workload and burst runs; the dispatcher's assertions that
       no place is loaded while full and that no block header waits in the
       slice, in every bench run, each seen to fail on a one-line fault of
       the buffer (run 052)
   * - S2
     - The locked ``queue_full`` case with the free-entry term registered a
       cycle ahead: the flag reads 7 entries and stays set, so beat 25 is
       accepted with the queue full.
     - high
     - The room flag counts the handshake of its own cycle:
       ``order_count + pin + slice_valid + skid_valid + s_axis_tready < 8``.
     - The locked ``queue_full`` run; the assertion on a first beat accepted
       without a free entry, seen to fail on release 2.0's admission
       (``make assertion-check``, run 052); the room flag without its
       handshake term planted as a sign-off fault (``faults``)
   * - S3
     - The top's reset register to the engine's ``rst_n`` keeps about 0 ps
       at 625 ps, because the engine's pin drives its whole reset tree. The
       slice-to-pin classes keep about 7 to 9 ps.
     - medium
     - A second reset register inside the engine drives its units, and
       ``idle`` is held low while it is asserted. The engine's pin budgets
       are derived again at 625 ps (specification, Engine port budgets).
     - The margin table's rows for the reset register to ``rst_n``, the
       engine's reset register onward and the slice-to-pin classes at both
       levels and flat, and the flat timing run (runs 053 and 056)
   * - S4
     - Thin paths behind the named fixes: an out slice's ``skid_valid``
       steering 65 bits, ``order_full`` in the header start and the slice's
       take, and the engine's worst path, in no named class.
     - medium
     - The out slice's select is copied once per 17 bits, a registered full
       flag replaces ``order_full``, and the engine's worst path is named
       from its first placement at 625 ps.
     - ``make margin-table`` with the ten worst paths of each class at both
       levels and flat (run 056), beside 2.1's
   * - S5
     - A head register loaded only as the queue advances: after reset a
       header-only entry pushed into the empty queue leaves the head register
       at its reset value, and the arbiter waits for engine 0.
     - medium
     - The head register is loaded from the pushed entry when the queue is
       empty or its one entry pops in the same cycle, and from the next slot
       on any other pop. ``order_valid`` is its own valid bit.
     - The locked ``header_alone``, ``headers`` and ``headers_busy`` runs;
       the assertion that the head register equals the queue's head entry,
       seen to fail on a head register that reloads the old slot (run 052)

   * - F1
     - The top's VDD drop is 1.76% of its 1.8% share (run 057), on typical-only
       memory power. The worst node is each engine's mid-height, where the drop
       analysis draws the engine's current from its M7 pins, and the M7 run of
       1.24 um from there to the nearest VDD M8 strap carried about 8.8 of the
       12.3 mV.
     - medium
     - The top's M8 straps are 1.7 um wide (the most that their 1.0 um spacing
       leaves at 5.4 um), and they are placed so that the engines' mid-height
       lies between a VSS and a VDD strap, 0.5 um from each.
     - The top's sign-off (run 062): 1.06% VDD (was 1.76%) and 1.19% VSS (was
       0.90%), sums 2.02% and 2.06% of 3%; the VSS rise is the cost of the
       shared gap
   * - F2
     - Mutant 104 (the start slice's skid-select copy stuck at 0) survives on an
       argument alone: the skid entry is never filled.
     - low
     - An immediate assertion after the start slice in the top RTL that its
       skid entry is never loaded, with no logic of its own, evaluated in every
       bench run. The mutant stays a listed survivor.
     - ``make assertion-check``: a dispatcher that sends a second start to an
       engine with one waiting fails it at 4,647 ns in ``test=edges``, which the
       testbench alone passes (run 059); every bench run of runs 062 and 064
   * - F3
     - The faults planted for S1 (an input buffer place loaded while full) and
       S5 (a stale head register) ran on scratch copies only.
     - low
     - Both are sign-off faults of the top's configuration
       (``tests/faults/buffer_room_3.patch``, ``tests/faults/stale_head.patch``).
     - ``faults`` 4 of 4 in every sign-off of the top (runs 059, 062 and 064);
       each fails every bench run, first on its assertion
   * - F4
     - The margin table rests on the first pass's parasitics, and the engine's
       worst path has no class of its own.
     - low
     - The table is taken again on the signed-off layouts, with the class
       "builder table select to next code" beside 2.1's column.
     - ``make margin-table`` on the parasitics of runs 061 and 062 (run 063):
       the new class +22.5 ps setup and +91.5 ps hold, equal to the engine's
       worst; ``runs/margins_3.0.txt``
   * - F5
     - The claim that 3.0 serves the 1.4 GHz part rested on one sentence.
     - medium
     - The integration notes show, constraint by constraint, how timing at
       625 ps covers the 714 ps period, the 285 ps stream budget, the crossing
       bound, ``out_clk``, the scan and lockup paths and hold, and name what a
       chip must change in its own constraints.
     - Integration notes, The 1.4 GHz part, against the release runs 061 to
       064; no run at 714 ps
   * - F6
     - ``runs/signoff.csv`` still held rows of ``bse`` and ``bse_quad_eco``,
       which main no longer builds.
     - low
     - The record keeps only ``bse_engine`` and ``bse_quad``. The released
       designs' figures stay in d27e02f.
     - ``record`` compared in the clean-checkout sign-off (run 064)

The same reading worked four cases through the change without a fault. The
worst 32 KiB block stays inside the block budget (the rows add up to
6\ *n* + 39,700). A table with one used symbol gets lengths 1, 9 and 10, and
an all-equal table lengths 8 and 9, and in both the first codes of unused
lengths overflow their width without being used. Trees deeper than 17 leave
the first code of length 17 within 17 bits (130,824 with 248 leaves, for
example). The read-modify-write of the codes memory, the first codes kept in
bits 118 to 102 and the clearing by the pass of table 5 met no conflict in a
cycle-level model. ``make unit-builder`` covers these kinds in its cases
(``dominant`` for one used symbol, ``zero`` and ``equal`` for equal weights,
``deep`` and ``fibonacci`` for the length limit, 874 of 7,200 tables limited by up to
45 steps), each checked for every length and code.
