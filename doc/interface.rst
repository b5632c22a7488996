=====================
Interface description
=====================

``ifr_engine`` takes frames from the buffer manager of one four-port group
on a 128-bit ingress stream and hands them back on an egress stream of the
same format, in the same order. A frame leaves translated for its
destination fabric, or unchanged for the control processor. The control
processor reaches the tables, contexts and counters only through
configuration frames on the same stream, so each register below is read
and written by a frame and answered in that frame's reply. The frame
format, the frame classes and the translation rules are in the
specification.

Ports
=====

The stream ports are timed to ``eng_clk``, the output of the block's rate
mux (see Port timing). ``eng_clk`` is not a pin. The buffer manager runs its
side of both streams on a clock whose edges match it, as the integration
notes describe.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 14 54

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``pll_clk``
     - in
     - 1
     -
     - HIGH clock source, 137.5 MHz from the chip PLL
   * - ``pll_div2_clk``
     - in
     - 1
     -
     - LOW clock source, 68.75 MHz, the same PLL divided by two and
       edge-aligned with ``pll_clk``
   * - ``scan_clk``
     - in
     - 1
     -
     - test clock, 25 MHz from the chip test controller, asynchronous to the
       PLL clocks
   * - ``rate_sel``
     - in
     - 1
     - asynchronous
     - low selects HIGH, high selects LOW, synchronized inside
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - reset, active low, asserted asynchronously and released through a
       synchronizer in each clock domain
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, changed only while ``scan_clk`` is low
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable of the scan chains, low in HIGH and LOW
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - scan chain outputs, 0 while ``scan_mode`` is low
   * - ``in_valid``
     - in
     - 1
     - ``eng_clk``
     - an ingress beat is offered
   * - ``in_ready``
     - out
     - 1
     - ``eng_clk``
     - the engine takes the offered beat, a register output
   * - ``in_data``
     - in
     - 128
     - ``eng_clk``
     - 16 frame bytes, byte k in bits 8k+7:8k
   * - ``in_start``
     - in
     - 1
     - ``eng_clk``
     - first beat of a frame
   * - ``in_end``
     - in
     - 1
     - ``eng_clk``
     - last beat of a frame
   * - ``in_empty``
     - in
     - 2
     - ``eng_clk``
     - unused 32-bit words at the top of the end beat (0 to 3), read on the
       end beat
   * - ``in_sof``
     - in
     - 4
     - ``eng_clk``
     - SOF code, read on the start beat
   * - ``in_eof``
     - in
     - 3
     - ``eng_clk``
     - EOF code, read on the end beat
   * - ``in_port``
     - in
     - 2
     - ``eng_clk``
     - ingress port within the group, which selects the default VF_ID of a
       frame without a VFT header, read on the start beat
   * - ``in_cp``
     - in
     - 1
     - ``eng_clk``
     - the frame comes from the control processor, read on the start beat
       and set by the buffer manager on no other frame
   * - ``out_valid``
     - out
     - 1
     - ``eng_clk``
     - an egress beat is offered, a register output
   * - ``out_ready``
     - in
     - 1
     - ``eng_clk``
     - the buffer manager takes the offered beat
   * - ``out_data``
     - out
     - 128
     - ``eng_clk``
     - 16 frame bytes, as ``in_data``
   * - ``out_start``
     - out
     - 1
     - ``eng_clk``
     - first beat of a frame
   * - ``out_end``
     - out
     - 1
     - ``eng_clk``
     - last beat of a frame
   * - ``out_empty``
     - out
     - 2
     - ``eng_clk``
     - unused words of the end beat, for the frame's new length
   * - ``out_sof``
     - out
     - 4
     - ``eng_clk``
     - SOF code of the frame, unchanged
   * - ``out_eof``
     - out
     - 3
     - ``eng_clk``
     - EOF code, turned into its invalid form after a bad input CRC
   * - ``out_port``
     - out
     - 2
     - ``eng_clk``
     - the frame's ingress port, passed through
   * - ``out_cp``
     - out
     - 1
     - ``eng_clk``
     - the frame is for the control processor (an exception or a
       configuration reply)

Stream handshake
================

A beat moves at a rising edge of ``eng_clk`` at which valid and ready are
both high. Nothing moves at an edge where either is low, so the buffer
manager may change or withdraw an ingress beat while ``in_ready`` is low,
and ``in_valid`` may drop between any two beats of a frame.

``in_ready`` and ``out_valid`` come straight from flip-flops. ``in_ready``
therefore cannot react to ``in_valid`` in the same cycle, and the skid
buffer behind the ingress port register takes the beats that arrive after
the pipeline has stopped. On egress, ``out_valid`` may be high while
``out_ready`` is low. The beat then holds, with ``out_data`` and all
``out_*`` sideband unchanged, until the edge at which it moves. The egress
stream may have gaps inside a frame, for instance while a rewrite frame
waits for its listed IDs or while ``in_valid`` has gaps.

``in_sof``, ``in_cp`` and ``in_port`` are read on the start beat, and
``in_eof`` and ``in_empty`` on the end beat. Their values on other beats are
ignored. On egress, ``out_sof`` is valid on the start beat and ``out_eof``
and ``out_empty`` on the end beat. ``out_port`` and ``out_cp`` are valid on
the start beat.

The buffer manager must send whole frames of whole words. A frame holds
at least the 24-byte frame header and the CRC word after any extended
headers, so it takes at least two beats. ``in_start`` and ``in_end`` are
never set on one beat. The specification gives no outcome for a stream that
breaks these rules.

The slot
--------

After it takes the end beat of a frame with fewer than two extended
headers, the engine drops ``in_ready`` for one cycle. The pipeline position
that this leaves is the slot, which a frame that grows by a beat fills with
its extra beat. With a saturated ingress, back-to-back two-beat frames
without extended headers (A and B below) therefore take three cycles
each, two beats and one slot.

.. list-table:: Ingress with a saturated buffer manager
   :header-rows: 1

   * - edge
     - ``in_valid``
     - ``in_ready``
     - beat moved
   * - 0
     - 1
     - 1
     - A0 (``in_start``)
   * - 1
     - 1
     - 1
     - A1 (``in_end``)
   * - 2
     - 1
     - 0
     - none
   * - 3
     - 1
     - 1
     - B0 (``in_start``)
   * - 4
     - 1
     - 1
     - B1 (``in_end``)
   * - 5
     - 1
     - 0
     - none

When nothing stalls, a beat taken at edge t is loaded into the egress port
register at edge t + 8, and ``out_valid`` is high for it from then on. The
latency limits and the throughput that follow from this are in the
specification, section Latency and throughput.

Waits behind configuration frames
---------------------------------

A configuration frame that commits n writes (1 to 4) holds the frame
behind it at the parse stage for n + 1 cycles after its own CRC result,
one cycle per write and one more, because a write reaches the table
macros a cycle after its commit. When that frame's start beat is
taken right after the configuration frame's end beat and its slot, its
first beat is loaded into the egress port register 9 + n cycles after it
was taken, for instance 10 cycles behind a frame with one write and 13
behind a frame with four. The beats behind it wait in the skid buffer,
and ``in_ready`` drops when that is full. A configuration frame that
writes nothing, or whose writes are dropped, causes no such wait.

A configuration frame that reads a counter holds that command beat at the
parse stage until the first beat of every frame ahead, and its own first
beat, has left the MT stage. On an idle engine with the egress ready, a
counter read in beat 2 waits 3 cycles, in beat 3 2 cycles and in beat 4
one cycle. The frame's last beat then reaches the egress register up to 3
cycles later than that of a configuration frame without a counter read,
and the frame behind is taken up to 3 cycles later. With the egress
stalled this wait has no bound, and the ingress stops behind it.

Port timing
===========

The stream ports and the scan data ports carry the same budgets. In each
mode, inputs arrive up to 40% of the period after the clock edge and
outputs must be settled 40% of the period before the next edge, so the
block keeps 60% of the period for its side of the path. For hold, an input
may change 0.3 ns after the edge at the earliest, and an output must stay
unchanged for 0.3 ns after the edge.

.. list-table:: Port budgets (``in_*``, ``out_*``, ``scan_in``, ``scan_out``, ``scan_en``)
   :header-rows: 1

   * - mode
     - reference clock
     - period (ns)
     - input delay max, min (ns)
     - output delay max, min (ns)
     - left to the block (ns)
   * - HIGH
     - ``eng_clk`` from ``pll_clk``
     - 7.273
     - 2.909, 0.3
     - 2.909, -0.3
     - 4.364
   * - LOW
     - ``eng_clk`` from ``pll_div2_clk``
     - 14.545
     - 5.818, 0.3
     - 5.818, -0.3
     - 8.727
   * - SHIFT
     - ``scan_clk``
     - 40.0
     - 16.0, 0.3
     - 16.0, -0.3
     - 24.0

Inputs are driven by an ``sg13g2_buf_4`` and outputs drive 10 fF.
``rate_sel`` and ``rst_n`` have no port budget. They are bounded by a
maximum delay to their synchronizers, with no hold check. ``scan_mode`` is a
constant in each mode.

Reset, initialization and test mode
===================================

While ``rst_n`` is low, and until the initialization has written all 256
addresses of each table macro, ``in_ready`` and ``out_valid`` are low. The
reset synchronizer releases the engine at the second rising edge of
``eng_clk`` after ``rst_n`` rises, and the initialization then issues one
write a cycle for 256 cycles. Each write reaches the macros two edges
after it is issued, the last one at the 259th edge after ``rst_n`` rose,
and ``in_ready``, a register output, rises at the 260th. The testbench's
reset run measures the same 260 cycles. A beat offered in the first cycle
after reset ends therefore does not move. After the initialization, beats
that move before the first ``in_start`` are taken and dropped.

With ``scan_mode`` high, ``scan_clk`` clocks all engine flip-flops and
``rst_n`` resets the engine directly, without its synchronizers. The test
controller must keep ``rst_n`` high while it shifts and captures. Leaving
test mode always passes through reset and reruns the initialization.

Each ``scan_out`` bit is the last flip-flop of its chain ANDed with
``scan_mode``, so in HIGH and LOW all 16 bits are 0, from reset on and
whatever the chains hold. The gates are added when the chains are
stitched.

Registers and tables
====================

Configuration frames reach ten tables. A command names its opcode, table
and address, and carries 64 data bits in words 1 and 2 (data bits 63:32 in
word 1). The command format and the status codes are in the specification,
section Configuration. Bit numbers below are bits of that 64-bit data.

Reset clears the contexts, the port VF_IDs, the template actions and the
counters, and the initialization writes a zero word to all addresses of
the macros. The zero word is a valid SEC-DED code word with its valid bit
clear, so all reset values in this section are zero and the entries read
back clean.

.. list-table:: Register map
   :header-rows: 1
   :widths: 8 18 12 34 28

   * - table
     - contents
     - addresses
     - write (opcode 1) and raw write (opcode 3)
     - read (opcode 2) and raw read (opcode 4)
   * - 0 to 3
     - R2P bank 0 to 3
     - 0 to 255
     - data 56:0 through the ECC encoder, raw: all 64 stored bits
     - corrected data 56:0, raw: all 64 stored bits
   * - 4, 5
     - P2R bank 0, 1
     - 0 to 255
     - data 40:0 through the ECC encoder, raw: stored bits in 47:0
     - corrected data 40:0, raw: stored bits in 47:0
   * - 6
     - templates
     - 0 to 255
     - data 31:0 into the macro and the action bits 31:30 into the action
       flip-flops, raw the same
     - data 31:0 from the macro, raw the same
   * - 7
     - contexts
     - 0 to ``VF_CONTEXTS`` - 1 (0 to 15 in this design)
     - data 40:0
     - data 40:0, with bits 10:8 and 63:41 zero
   * - 8
     - port default VF_ID
     - 0 to 3 (the ``in_port`` value)
     - data 11:0
     - data 11:0
   * - 9
     - counters
     - 0 to 3
     - data 15:0, which sets the counter
     - data 15:0

An address beyond the range of its table returns status 0x02 and does
nothing. A read of R2P or P2R that finds an uncorrectable error returns the
data as decoded with status 0x04. Configuration reads are not counted in
the ECC counters.

For tables 6 to 9 a raw write or read is the same as a plain one. Read data
bits above a field's width are zero in every table, as the last column
shows for contexts.

R2P entry, tables 0 to 3
------------------------

The hash that selects the address of an entry in each bank is given in the
specification, section Hash functions. The control processor places each
entry at the address its key hashes to in the chosen bank.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - reset
   * - 63:57
     - check bits and overall parity (raw access only)
     - 0
   * - 56
     - valid
     - 0
   * - 55:44
     - VF_ID of the fabric where the N_Port is real
     - 0
   * - 43:20
     - real N_Port ID
     - 0
   * - 19:11
     - proxy index
     - 0
   * - 10:0
     - spare, kept as written
     - 0

P2R entry, tables 4 and 5
-------------------------

P2R index i (the low 9 bits of a proxy ID) is bank i[8], address i[7:0].
Index 0x1A5, for example, is table 5, address 0xA5.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - reset
   * - 47:41
     - check bits and overall parity (raw access only)
     - 0
   * - 40
     - valid
     - 0
   * - 39:28
     - destination VF_ID, where the N_Port is real
     - 0
   * - 27:4
     - real N_Port ID
     - 0
   * - 3:0
     - spare, kept as written
     - 0

Template word, table 6
----------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - reset
   * - 31:30
     - action: 0 control processor, 1 pass, 2 rewrite, 3 control processor
     - 0
   * - 29
     - reserved
     - 0
   * - 28:24
     - offset of the first listed word, in words from the payload start
     - 0
   * - 23:20
     - stride, words between listed IDs
     - 0
   * - 19:16
     - count of listed IDs
     - 0
   * - 15:0
     - reserved
     - 0

Context, table 7
----------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - reset
   * - 40
     - valid
     - 0
   * - 39:28
     - VF_ID
     - 0
   * - 27:20
     - the router's domain in this fabric
     - 0
   * - 19:13
     - upper 7 bits of the router's proxy area in this fabric
     - 0
   * - 12
     - tag_vft, frames into this fabric carry a VFT header
     - 0
   * - 11
     - tag_ifr, frames into this fabric carry an IFR header
     - 0
   * - 10:8
     - zero
     - 0
   * - 7:0
     - hop_limit, the hop count given to frames that arrive without one
     - 0

Port default VF_ID, table 8
---------------------------

Address p holds the VF_ID, in data bits 11:0, given to frames that arrive
on ``in_port`` p without a VFT header. All four reset to 0.

Counters, table 9
-----------------

The counters are 16 bits wide, saturate at 0xFFFF and reset to 0. A
lookup is the header lookup of a frame or the lookup of one listed payload
ID. Lookups complete at most one a cycle and frames are judged one at a
time, so no counter gets two increments in one cycle.

.. list-table::
   :header-rows: 1

   * - address
     - counts
     - reset
   * - 0
     - lookups in which at least one entry read had a corrected single error
     - 0
   * - 1
     - lookups in which at least one entry read had an uncorrectable error
     - 0
   * - 2
     - frames with a bad input CRC, configuration frames included
     - 0
   * - 3
     - exception frames sent to the control processor (configuration
       replies are not exceptions)
     - 0

Requests that meet
==================

Frames are looked up in stream order, and configuration writes are
committed in stream order at a fixed point, after the end beat of their
frame has passed the CRC check and before the next frame is looked up. Most
of the outcomes below follow from that one rule. The table lists the cases
where two requests can meet on one entry or resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - a configuration write and a lookup of the same entry, context, port
       VF_ID or template
     - Frames ahead of the configuration frame in the stream see the old
       value and frames behind it see the new one. The frame behind waits
       at the parse stage until all writes are committed and have reached
       their tables (see Waits behind configuration frames).
   * - a configuration read and a write of the same entry in one frame
     - The read returns the state from before the frame, whether the read
       comes before or after the write in the frame.
   * - two writes to one entry in one frame
     - They are committed in command order, so the last one wins.
   * - writes of one configuration frame and reads of the next
     - The reads see the written values.
   * - a configuration frame with a bad CRC, or an EOF other than EOFn or
       EOFt
     - Nothing is written. The reply still carries the read data and the
       status bytes. Its EOF is made invalid only after a bad CRC, as for
       every frame.
   * - header lookups, listed-ID lookups and configuration reads on the
       table port
     - One request enters the table port in a cycle. The header lookup of
       a frame comes first, then its listed-ID lookups in list order, all
       before the header lookup of the next frame. Configuration reads go in
       command order. No request is made while writes are committed.
   * - two R2P banks that both hit one key
     - The lowest-numbered bank is used. The control processor must place
       entries so that this never happens.
   * - two valid contexts with one VF_ID
     - The lowest-numbered valid context is used, both as ingress and as
       egress context.
   * - a counter increment and a configuration write of that counter in
       one cycle
     - A counter write follows the increments of every frame ahead of its
       configuration frame and precedes those of every frame behind it, so
       no increment is lost.
   * - a counter read and the increments of the frames just ahead of the
       configuration frame
     - The read returns the count with the increments of every frame ahead
       of the configuration frame and of none behind it: their lookups in
       counters 0 and 1, a bad CRC in counter 2 and an exception in counter
       3, also when the frame just ahead has both. The read waits for the
       frames ahead to be decided (see Waits behind configuration frames).
       The configuration frame's own bad CRC is counted after its reads.
   * - a reset in mid-frame
     - The ingress takes and drops beats up to the next ``in_start``. An
       egress frame left open is cut and the buffer manager drops it.
       Writes still held are lost, and the tables are rewritten to zero.
   * - a rate switch that does not start from drained idle
     - Not supported. The buffer manager must drain and idle both streams
       first. Frames in flight during a switch are kept in order and the
       engine keeps its state, but the stream clock changes under the buffer
       manager, so the specification gives no outcome for beats offered
       while the switch is under way.
   * - a configuration frame that arrives with ``in_cp`` low
     - It is an exception with the reserved routing code (reason 1). Nothing
       is written, and the frame goes to the control processor unchanged with
       ``out_cp`` set.
   * - ``in_cp`` set on a frame that is not a configuration frame
     - No effect. The frame is classed like any other frame.
   * - a link-service or name-server request whose command code is in its
       CRC word, in an unused word of its end beat or beyond its end
     - It is an exception (reason 9): no template is read, whatever those
       bytes hold, and the frame goes to the control processor unchanged
       with ``out_cp`` set and is counted in counter 3. Its header lookup is
       still made and counted.

Examples
--------

Take three frames in stream order A, C and B, where C is a configuration
frame that writes P2R table 5, address 0xA5, and both A and B carry a D_ID
whose low 9 bits are 0x1A5. A is routed by the old entry and B by the new
one. If C also reads table 5, address 0xA5, its reply returns the old
entry, even when the read command follows the write. A second write to the
same address later in C replaces the first.

A frame F with two listed IDs is followed by a frame G. The table port
then sees F's header lookup, F's first listed ID, F's second listed ID and
G's header lookup, in that order, with idle cycles between them wherever
the beats wait.

The key {VF_ID 0x005, ID 0x010203} hashes to address 0x05 in bank 0 and
0x59 in bank 1 (the example in the specification, section Hash functions).
If both addresses hold a valid entry for that key, the proxy index of bank
0 is used. If contexts 4 and 9 are both valid with VF_ID 0x005, context 4
supplies the domain, area, tagging and hop limit.

An exception frame X with a bad CRC is followed by a configuration frame
C that reads counters 2 and 3. Both values C returns include X's
increments, also when a stalled egress keeps X waiting, because C's
counter reads wait until X has been decided. If C has a bad CRC too, counter 2 counts it only after
C's reads, so a second read in C returns the same value as the first.
