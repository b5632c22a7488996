=============
Design review
=============

The plan was reviewed twice before the RTL was written, each time by
working concrete cases through it and recomputing its budgets. The first
review found R1 to R11. The second, run on the corrected plan, found S1 to
S5. S6 was found later, when the integration notes were compared with the
rewrite unit. Each case below held for the plan it was found in, and each
fix is part of the specification and the microarchitecture. The changes
made for timing closure were reviewed once more, after their RTL was
written (T1 to T3, in the last section).

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - case
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - R1
     - Back-to-back two-beat frames A, B and C each gain a header. Growth is
       known only at MT, so C's first beat is already inside when A's extra
       beat takes the aligner, and it leaves 10 cycles after entering,
       against 9.
     - high
     - A slot follows the end beat of every frame with fewer than two
       extended headers, and ``in_ready`` drops for one cycle. S1 makes the
       slot an occupied position.
     - ``minframes`` (frames growing by 8 and 16 bytes, first beat at most
       9 cycles)
   * - R2
     - Counted in stream bytes, two-beat frames give 32 B x 137.5 MHz / 3 =
       1,467 MB/s, and 36-byte frames that grow give 1,237 MB/s, both under
       1,700 MB/s.
     - high
     - No design change. The group's 1.7 GB/s is a line rate, so the figure
       is counted in line bytes (frame plus 32) with a saturated ingress.
       The engine takes 45.8 million two-beat frames a second against 28.3
       million from four links.
     - ``workload`` (throughput figure), ``minframes``
   * - R3
     - An RRQ without extended headers has its command code and originator
       S_ID in beat 1. Its template arrives after beat 1 has left PA, so the
       S_ID leaves untranslated.
     - high
     - The template actions are mirrored in flip-flops, and a rewrite
       frame's command beat waits at PA until its template has been read.
     - ``rewrite`` (IDs in beat 1 of LOGO, RRQ and ADISC under each header
       combination)
   * - R4
     - An RSCN with eight pages looks up its last page after its first beat
       has left translated with ``out_cp`` low, so a miss on that page can
       no longer send the frame to the control processor unchanged.
     - high
     - The first beat waits until every listed result is known (at MT, see
       S5). A list of more than eight IDs, or one that ends beyond frame
       byte 95, takes the control processor action.
     - ``rewrite`` (miss and double error on the last of eight IDs, nine
       IDs, a list ending at byte 96); extra bench ``rewrite_walk_tb``
       (last listed word at or past frame byte 512, with 0, 8 and 16 header
       bytes)
   * - R5
     - ADISC's LS_ACC carries the responder's real ID where a PLOGI
       accept carries its Port_Name. One template for code 0x02 is wrong for
       one of them.
     - medium
     - Link-service replies and name-server responses go to the control
       processor without a template. The engine keeps no exchange state.
     - ``rewrite`` (LS_ACC and FS_ACC arrive at the control processor
       unchanged)
   * - R6
     - Domain, area and index need 25 bits for a 24-bit proxy ID. Dropping
       a bit sends a reply for D_ID bits 8:0 = 0x1A5 through the wrong P2R
       entry to another device.
     - high
     - The proxy ID is the domain, the upper 7 bits of the area and the
       9-bit index, so its low 9 bits are the P2R index.
     - ``headers`` (proxy indices above 255 in both directions)
   * - R7
     - A five-beat configuration frame with one flipped bit committed its
       P2R write before its CRC result was known, and the next frame was
       misrouted.
     - high
     - Writes are held until the end beat passes the CRC and EOF checks, and
       are committed before the next frame is looked up.
     - ``config`` (bad CRC and EOFa leave the entries unchanged, reply with
       an invalid EOF)
   * - R8
     - ``scan_mode`` falls after the last scan load with ``rst_n`` high. The
       engine's reset then comes from a synchronizer stage that holds a
       pattern bit, and the engine may run from the scan state.
     - medium
     - In test mode both synchronizer stages are held cleared and kept off
       the chains. ``scan_mode`` changes only while ``scan_clk`` is low.
     - scan shift simulation, which ends by leaving test mode and checks
       ``out_valid`` and ``in_ready``
   * - R9
     - A reset with one frame half taken and another half sent. After the
       initialization the first beat offered is a middle beat, and PA takes
       payload bytes for D_ID and S_ID.
     - medium
     - The ingress drops beats up to the next ``in_start``. The buffer
       manager drops an egress frame left open.
     - ``reset`` (mid-traffic, a beat offered in the first cycle after
       reset and after the initialization)
   * - R10
     - Two R2P macros and a 280 um corridor need 1,848.96 um of the 1,848 um
       core, 41 um too many with 10 um halos. Channel A at 80 um had no cell
       rows left with 40 um halos.
     - high
     - 10 um halos, a corridor of at most 239 um, channel A of about 100 um
       and a 20 um gap between rows 2 and 3. The outline is redone from the
       first synthesis.
     - CI floorplan check and the first placed run
   * - R11
     - With an OR2 in the rate mux, rise and fall delays of 0.305 ns and
       0.358 ns cut the 3.636 ns low phase of ``pll_clk`` to 3.583 ns, and
       3.527 ns after the test mux.
     - medium
     - Inverters and a NAND2 with matched delays. The phase is checked at the
       rate mux output.
     - ``rate_switch``, and the rate-switch test on the final netlist with
       SDF delays (run r07)
   * - S1
     - With egress stalled, the end beat of frame A and the first beat of B
       entered the pipeline in adjacent cycles, because backpressure closed
       up the empty slot. A's extra beat then met B's first beat at the
       aligner.
     - high
     - The slot is an occupied pipeline position created in the ingress port
       register, which stalls and closing up cannot remove.
     - ``backpressure`` (random ``out_ready`` with growing frames),
       ``minframes``
   * - S2
     - Any device could write the tables with a frame carrying routing code
       0xF.
     - high
     - The buffer manager sets ``in_cp`` only on control processor frames.
       Without it such a frame writes nothing and goes to the control
       processor as an exception.
     - ``exceptions``
   * - S3
     - A frame shorter than its template's list hung the engine, with its
       first beat waiting for results that never came, or took the next
       frame's bytes as IDs.
     - high
     - The end beat stays in the parse window until the list is walked.
       When listed words are still missing there, or a listed word is the
       CRC word, the list ends and the frame takes the control processor
       action.
     - ``rewrite``; extra bench ``rewrite_walk_tb`` (lists one or two beats
       past the end beat of a request with two extended headers, with 0 to
       6 idle cycles before the frame behind)
   * - S4
     - The later frames of a multi-frame name-server reply were parsed as if
       they began with a command code.
     - medium
     - Templates serve only frames whose SOF starts a sequence. Continuing
       link-service and name-server frames go to the control processor.
     - ``rewrite``
   * - S5
     - The first beat of a rewrite frame was changed at AL before its
       destination was known, and with gaps in ``in_valid`` it could leave
       before its action was known.
     - high
     - The first beat of a link-service or name-server frame waits at MT,
       unchanged, until its action and every listed result are known.
       Listed IDs are looked up from the parse window (PA and the next
       beat), so beat 5 is reached while beats 1 to 4 wait behind the
       first.
     - ``rewrite`` (miss and double error on the last of eight IDs, in beat
       5), ``backpressure`` (gaps in ``in_valid``)
   * - S6
     - A link-service request without payload, or a name-server request
       with 8 bytes of payload or less, has its command code in its CRC
       word or in the unused words of its end beat. The specification and
       the reference model took the template that those bytes select, and
       the integration notes asked the buffer manager never to send such
       frames, although any device can send one.
     - medium
     - Such a request takes no template and is an exception with reason 9
       (control processor, headers unchanged). The rewrite unit already
       did this (its missing-code case), so the change is to the
       specification, the model and the integration notes.
     - ``rewrite`` (four frame shapes under all five header arrangements,
       each with a rewrite template set at the index that the CRC bytes
       select, between two rewrite frames)

Names in code font are runs of the top-level testbench, or the extra
bench ``rewrite_walk_tb``, which sign-off's coverage and mutant checks run
beside it. A fix counts as shown when its run passes. All twelve runs and
both seeds of the extra bench pass on the RTL, in every CI build. R8 is shown by the bench's reset run, which leaves test mode and
sees ``in_ready`` rise only after the initialization, and by the scan
shift simulation of the final netlist (``make check-scan``, run r07), which
leaves SHIFT with every flop at one and sees ``in_ready`` rise 260 cycles
later. R10 is shown by the floorplan check and runs r03 to r07. R11 is
shown on the RTL by ``make check-rate-switch`` without delays (3.636 ns)
and on the final netlist with slow-corner SDF delays by ``make
check-rate-switch-netlist`` (shortest phase 3.618 ns, run r07).

Review of the closure changes
=============================

For timing closure the lookup unit was changed. Every SRAM wrapper now
registers its own write port beside its macro, so a write or a fill step
reaches the macro one cycle later, and the frame behind a configuration
frame waits one cycle more. Raw configuration reads are kept per bank at
EC and chosen at MT. The flop tables are read at RD from registered table
and address, and the macro address select no longer waits for the request
strobe. The changed RTL and documents were read against the specification
by working cases through them cycle by cycle, with the bench and a copy of
it carrying extra monitors and runs (750 counter reads behind counting
frames at five egress ready rates, a reset in each commit cycle, the
command-code boundaries). No functional fault was found. The faults below
are in the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - case
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - T1
     - A configuration frame with one counter read in beat 2, on an idle
       engine, holds its command beat 3 cycles at PA, since the read also
       waits for its own frame's first beat to leave MT. The documents
       gave neither that condition nor the cycles.
     - low
     - The specification and the interface now state the condition, and
       the interface gives the wait (3, 2 and 1 cycles for a read in beats
       2, 3 and 4). With the flop tables read at RD the wait is no longer
       needed for the counts (the review showed that no read misses an
       increment without it, with no cycle to spare for the exception
       counter), and it is kept for that margin.
     - ``config`` (counter reads right behind counting frames, exact
       counts); the wait's cycle counts are not checked by the bench
   * - T2
     - The register map gave context addresses as 0 to 31, but this design
       has 16 contexts and address 16 returns status 0x02.
     - low
     - The map gives 0 to 15 for this design.
     - ``config`` (address 16 gets 0x02)
   * - T3
     - The microarchitecture said that ``A_DIN`` and ``A_ADDR`` come from
       flops, but a read address still comes from the hash, and ``A_WEN``
       and ``A_MEN`` were not named among the pins that need hold delay.
     - low
     - The text names the write-register paths and all four pins.
     - hold at the macro pins in sign-off's timing check

Cases that held: a write followed with no idle cycle by a data frame that
uses the entry (first beat 9 + n cycles behind n writes), or by a
configuration frame reading it back; two writes to one entry in one frame;
a read and a write of one entry in one frame; a context write and a later
read; the zero fill and a frame offered in the first cycle of ``in_ready``
(260 cycles after reset); a template write followed by a rewrite frame; a
reset in each commit cycle; counter reads behind exceptions, bad CRCs,
rewrites and requests without a code, under backpressure; listed-ID
lookups against commits (no macro read in a held-write cycle, no double
request on the table port); the command-code rule for O of 0, 8 and 16 and
0 to 4 payload words; latency (8 and 9 cycles) and throughput (2,241 MB/s).
Timing, hold, scan stitching and the flow were not part of this review.

Release 1.1: clock gating
=========================

Release 1.1 puts clock gates in front of every register bank that does not
load every cycle (see the clocking notes). The changed RTL was read against
the specification by working cases through each gate cycle by cycle: a
beat taken in the cycle a position frees, a configuration write committed
just before a frame, a reset in mid-frame and the first cycle after it, an
egress stall, and test mode with frames. The release 1.0 RTL was run beside
the changed RTL on the same inputs, the twelve bench runs with seeds 1 to
9, a test-mode stress run and a stalled-reply run, and every output was
compared on every engine clock. Only the unused words of end beats
differed, which the specification leaves undefined. No functional fault
was found. The faults below are in the physical design, the documents and
the bench.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - case
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - P1
     - Each gate of the RTL drives one tree for its whole bank, up to 403
       flops across a band. At the tree step the banks were clocked 1.97 to
       3.67 ns after the root, and the channel A branch lost its flops to
       gates placed outside the channel. Setup was -0.216 ns at the gate of
       an R2P write register.
     - high
     - The clock stage copies each gate for every group of up to 64 of its
       flops, with a buffer beside each copy and a leaf for every 8 flops,
       balances the free flops and SRAMs to the gated ones, and moves the
       channel branch to the root.
     - ``make check-clock``; sign-off's slack and clocks checks
   * - P2
     - The parse record assertion fired seven times in the four-state
       check, which holds ``rst_n`` unknown at power-up.
     - low
     - The assertion is held off while ``rst_n`` is not 1, and the
       four-state and rate-switch copies of the RTL leave assertions out.
     - ``make check-four-state`` (no error line)
   * - P3
     - The clocking notes still gave ``scan_en`` as the gates' test
       enable, the microarchitecture said that the late strobes reach only
       the read enables and that the SRAM write registers load only with a
       write, and a comment in the rewrite unit called ``walk_issue`` late.
     - low
     - The documents and the comment now say what the RTL does.
     -
   * - P4
     - The bench never holds a configuration reply at MT past the cycle
       its read returns, so the stored copy of reply slot 3 can be dropped
       (mutants 1 and 105 of the draw survive).
     - low
     - An extra bench, ``config_stall``, makes reads of every table wait
       at MT behind a stalled egress. The top bench is locked.
     - mutants (29 of 30 and 20 of 20 with the extra bench)
   * - P5
     - The egress register's gate takes ``out_ready`` from its port in the
       enable, with +0.103 ns of setup after the tree at the tree step.
     - low
     - Kept. The gating check is timed at sign-off in every mode and
       corner.
     - sign-off's slack check (gating)
   * - P6
     - The interface notes leave read data bits above a field's width
       undefined, while the specification says they read as zero.
     - low
     - The interface notes now give zero, as the specification does, and
       also that a raw command on tables 6 to 9 is a plain one. The RTL
       already cleared those bits. A small bench writes every table with
       all data bits set and reads each entry back, plain and raw.
     - ``make check-read-zero``, and its negative run on a copy of the
       lookup that leaves the check bits in plain R2P and P2R reads

Findings of the release 1.0 review
==================================

Release 1.0 was read once more after its sign-off, against its own
figures. Four points were found, and release 1.1 fixes each.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - case
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - Q1
     - ``scan_en`` reaches all scan flops through the tree that placement's
       repair made, 9 to 10 levels of mostly buf_1. It had the least setup
       slack at sign-off (+0.112 ns), and without the rate mux credit it
       read -12 ps on the netlist with the hand-off SDC and -46 ps on the
       HIGH slow model.
     - medium
     - The scan stage builds the tree from the south pin: a buf_16 at the
       pin, heads for channel A, the corridor and the bands, then groups of
       at most 8 loads, 6 levels in all. On release 1.0's placement it
       takes scan_en from +0.116 to +1.450 ns at global route.
     - ``make check-views`` (scan_en from the netlist and every model,
       negative run with 10 ns of input delay); sign-off's slack check
   * - Q2
     - The fast SDF was never read back, and the rate switch on the
       netlist ran with the slow SDF alone (shortest phase 3.617 ns
       against 3.6).
     - medium
     - Fast-corner netlist runs of the rate switch and the four-state
       check, each with a negative run. On a netlist written from release
       1.0's final database the fast run gives 2.46 and 2.38 slow cycles
       and 3.629 ns.
     - ``make check-rate-switch-netlist-fast``,
       ``check-four-state-netlist-fast``
   * - Q3
     - The surviving mutant in the decision unit (``parse_empty`` at
       ``mt_release``) was judged unreachable by reading only.
     - low
     - A simulation assertion in ``ifr_decide`` states that a first beat
       leaves MT only with its parse record queued. It holds in all twelve
       bench runs, and each of the twelve stops on it when the release
       ignores the parse queue, so every run reaches the condition. The
       mutant check leaves assertions out, so the mutant still survives
       there.
     - ``make check-decide-assertion``, ``check-decide-assertion-negative``
   * - Q4
     - The IR drop was judged with every TopMetal1 strap fed over its whole
       length.
     - medium
     - Sign-off now feeds the supplies at the crossings of an assumed
       TopMetal2 grid, each supply every 200 um: 0.193% on release 1.0's
       database against 0.114%.
     - sign-off's IR check with ``signoff/ifr_engine.feeds.toml``

Findings of the release 1.1 review
==================================

Release 1.1 was read once more, for what a later change to the block
needs before its base layers are taken as final. Three points were found,
and release 1.2 fixes each without a change of function.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - case
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - U1
     - The fill was plain filler, so the rails had no decoupling but the
       cells' own. When traffic starts after idle, the 88 gates open 6,657
       flops in one cycle (9.7 mW idle, 57.4 mW loaded). The finish stage
       gave decap cells beside the rails as the reason, but no run had
       shown such a marker.
     - medium
     - Fill takes ``sg13g2_decap_8`` in every gap of seven sites or more
       and ``sg13g2_decap_4`` in gaps of four to six, plain fill in the
       rest, placed before detailed routing in the finish stage and in
       every ECO round, so the router sees the decap cells' Metal1. On
       run r17 61,463 decap cells take 743,545 um2, 93.1% of the fill,
       and the kit's main DRC rules found no marker (runs r17, r18).
     - sign-off's DRC (the kit's main rules) and routing checks on the
       final database; the ECO rounds' fill report
   * - U2
     - The gates' test enable was ``scan_mode``, so every gate was open in
       capture as well as in shift. A stuck-at fault on a gate's enable,
       its latch or logic that feeds only the enable was never observed:
       a bank whose enable is stuck low never loads in function and still
       passed every scan pattern.
     - high
     - The test enable is ``scan_en``: the gates are open while the chains
       shift and follow their enables in capture. A register whose load
       condition is its gate's enable now loads whenever it is clocked, so
       its hold path went (17 places, about 5,500 cells). The bench,
       coverage and mutants are as in release 1.1. On run r18's netlist the
       capture check saw 74 of the 88 gates with their enable low and 36
       high, and ``scan_en`` has 0.453 ns of setup at the gates in HIGH at
       the slow corner.
     - ``make check-scan-capture`` and its negative run; ``make
       check-views`` (``scan_en`` at the gates in every mode and corner)
   * - U3
     - The block had no spare cells, so any later change of function
       needed every mask.
     - medium
     - 78 spare groups on a regular grid over the standard-cell area, each
       with inverters, NAND2, NOR2, AND-OR, OR-AND, XOR2, MUX2, a buffer, a
       flop with reset and a clock gate, inputs on the group's tie cells,
       fixed before the clock tree and marked do-not-touch (see the
       floorplan notes, section Spare cells). On run r18 the farthest
       logic cell lies 135.9 um from a spare inverter.
     - ``make check-spares`` and its negative runs (in CI on the spare
       stage), sign-off's LVS; ``make spare-clock`` for the cost of
       clocking a spare flop

Findings of the release 1.2 review
==================================

The first build of release 1.2 (run r18) was read against what a release
needs before it was recorded. Six points were found. None changes the
function or the layout. V1 and V2 are fixed and shown on trial run r19
and run r20, V3 and V5 by run r20, V6 in the documents, and V4 with the
release records of r20.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - case
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - V1
     - The rate switch and four-state runs on the netlist, at both corners,
       stopped on r18 with "SDF annotation incomplete". Icarus names each
       path of a cell after the net on its input pin, so a spare NAND2 with
       A and B on one tie net has two paths under one name, and the SDF's
       IOPATH B Y matches neither ("Unable to match ModPath B -> Y").
     - high
     - The simulation copy leaves out every cell whose inputs are all on
       tie nets and whose outputs have no load (the 936 tied spares), from
       the netlist and the SDF, and prints the count. Such a cell that
       drives a load stops the copy, so a spare that a later change
       connects is never dropped silently.
     - the four netlist runs and their negative runs in ``make signoff``
       (all passed on runs r19 and r20); ``make
       check-netsim-copy-negative``
   * - V2
     - r18's log held one ``CHECK FAIL`` line each for the scan shift and
       scan capture checks, while both passed. Each came from the negative
       target, which printed every CHECK line of the damaged run before its
       own verdict, so the log could be read either way.
     - low
     - A positive run passes only on exactly one CHECK line, its pass line.
       A negative run needs exactly one fail line from the bench with the
       damage's own message, quotes it without the CHECK prefix, and ends
       on its own pass line. A passing sign-off log holds no ``CHECK FAIL``
       line.
     - the log of run r20, with no ``CHECK FAIL`` line
   * - V3
     - r18's clone moved from commit c59e54e to 1452df5 before its ECO
       rounds, so no single commit rebuilds its database.
     - medium
     - r18 stays a build run. The release is one ``make signoff`` from a
       clean checkout of one commit.
     - run record r20
   * - V4
     - r18 had no run record, and the README's picture was of r17.
     - low
     - Run records r18 and r20, and the README's status, tables and
       picture from r20.
     - ``runs/``, README
   * - V5
     - Power by mode and load, the cost of clocking a spare flop and the
       hold delay cell count were not measured on r18.
     - medium
     - ``make power`` and ``make spare-clock`` on the release database,
       with the decap cells' leakage from the kit's typical Liberty.
     - README, section Release 1.2; run record r20
   * - V6
     - The README still said the design was 19% above the planned 31,000
       cells, while sign-off counts 31,507 at ``VF_CONTEXTS`` = 16.
     - low
     - The README and the floorplan notes give the count of release 1.2.
     - README, floorplan notes

