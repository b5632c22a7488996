=================
Microarchitecture
=================

This describes how ``ifr_engine`` is built: the pipeline, the units and
the signals between them. What the ports show is in the specification and
the interface description. Types are in ``rtl/ifr_pkg.sv``.

Pipeline
========

Every beat takes the same path through nine registers. The lookup runs
beside the beat delay line and meets it at the aligner.

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - beat path
     - lookup path
   * - IN
     - ingress port register
     - capture from the ports
     -
   * -
     - two-entry skid buffer
     - bypassed when empty
     -
   * - PA
     - parse register
     - window of PA and the next beat
     - hash and SRAM address driven combinationally
   * - RD
     - delay
     -
     - SRAM read (the macro's own input register), flop tables read
   * - CP
     - delay
     - CRC check result of an end beat
     - SRAM data captured, no logic before the flop
   * - EC
     - delay
     -
     - SEC-DED correct, each bank's word kept apart
   * - MT
     - delay
     -
     - compare and merge, egress context selected
   * - AL
     - aligner register
     - IDs replaced, headers inserted or stripped
     -
   * - CG
     - CRC register
     - CRC contribution of the beat
     -
   * - OUT
     - egress port register
     - CRC loop, CRC and EOF inserted
     -

A beat that is not stalled enters IN at the edge of its ingress handshake,
and reaches OUT eight edges later. ``in_ready`` and ``out_valid`` are
register outputs.

The ingress port register takes the beat from the ports. Behind it a
two-entry skid buffer absorbs the beats that a registered ``in_ready``
lets through while PA holds. The entry that PA takes next, the skid
buffer's head or IN itself when the skid buffer is empty, is called the
next beat. The parse window is PA and the next beat.

Positions from PA to MT advance independently: a position moves when the
next one is empty or moves in the same cycle, and no hold is set. Holds
exist at PA and at MT only. A stall therefore closes up empty positions
but never removes an occupied one. The slot behind a frame that may grow
is an occupied position (``entry_t.slot``).

Slot
====

When IN takes the end beat of a frame that has fewer than two extended
headers (judged from bytes 0 and 8 of its start beat), ``in_ready`` is low
in the next cycle and IN holds a slot instead of a beat. The aligner uses
the slot to emit the extra beat of a frame that grew, or drops it.

Holds
=====

PA holds a first beat until the next beat is present, because the D_ID and
S_ID of a frame with two extended headers are in its second beat. PA also
holds a first beat while configuration writes are being committed and for
one cycle after the last commit, a rewrite frame's command beat while it
waits for its template, a beat while listed IDs in it are still to be
looked up, a rewrite frame's end beat until its list is walked, and a
counter read's command beat until the first beat of every frame ahead, and
its own, has left MT. The end beat waits because a list that reaches past
it is cut by comparing the list's next beat with the end beat's index in
PA, and a frame right behind, with no slot between, would put its own
first beat there.

MT holds a first beat until the frame's treatment is decided: its header
result is in, its template action is known if it is a link-service or
name-server request, and, for a rewrite, every listed ID has a result. The
listed IDs may lie in beats 1 to 5. With the first beat held at MT, beats 1
to 4 fill EC to PA and beat 5 is the next beat, so every ID is looked up
from the parse window.

Table port
==========

One request a cycle enters ``ifr_lookup`` (signals ``lk_*``). Its kinds
are the header lookup (D_ID and S_ID of a frame, issued with the first
beat in PA), a listed-ID lookup (one ID, issued from the parse window) and
a configuration read (issued with the command beat in PA). The request
drives the macros' address pins in the cycle it is made (t). The macros
register the address at edge t+1, their output is captured at edge t+2,
corrected at t+3 and compared and merged at t+4, and the result
(``res_*``) is valid in cycle t+4, with the request's kind and tag. This
latency is fixed and independent of the beat stalls. The macro addresses
are selected by ``lk_config``, which the configuration decode drives from
PA's registers, so the late header and listed-ID strobes reach only the
read enables and the enable of the RD stage's clock gate.

The EC registers hold every bank's word and its error flags, and a
configuration read's reply word is selected from them in MT. Each R2P
bank's EC register takes the corrected data bits and the stored check
bits. A raw read turns the correction off, so the same register then holds
the stored word as it is. Nothing at CP selects across the banks, because
the decoders sit in channel A between the R2P rows and a bank mux there
would put wires across the channel into the cycle of the correction. The
P2R EC register works the same way behind the P2R bank mux, and one more
EC register takes the template word or the flop-table word.

A configuration read of a flop table (contexts, port VF_IDs, counters)
registers its table and address at RD, as the macros register theirs, and
the tables are read from those registers into ``cp_flop_data``. The reply
still reaches MT in cycle t+4. No write is committed in the cycle of a
configuration read, so the tables hold at RD what they held in the request
cycle, and a counter read is only made once every frame ahead has left MT
and been counted.

A header lookup reads the P2R entry at D_ID bits 8:0 and the four R2P
entries of {ingress VF_ID, S_ID}. A listed-ID lookup reads the P2R entry at
the ID's bits 8:0 and the four R2P entries of {ingress VF_ID, ID}. Every
entry read counts for the ECC counters. The ingress context is found from
``lk_vf`` and the egress context from the P2R entry's destination VF_ID.

Configuration writes (``wr_*``) are committed one a cycle. The flop tables
take a write at the next edge and the macros one edge later, from their
write registers (see Table macros). The beat path makes no request while it
commits and in the cycle after the last commit (``commit_busy``), and none
before ``init_done``. Template reads (``tp_*``) return the word in cycle
t+2, and the template action flops are read combinationally
(``action_index``, ``action``).

Table macros
============

Each macro sits in a wrapper (``ifr_sram_r2p``, ``ifr_sram_p2r``,
``ifr_sram_template``) together with its write register and its output
registers, so that placement keeps them beside the macro and no write or
data net of one macro reaches another. The write register holds the
enable, the address and the data word, for R2P and P2R already SEC-DED
encoded. A write issued in cycle c, a commit or a fill step, is registered
at edge c+1 and written at edge c+2. While the register holds a write, it
drives the macro's address, ``A_WEN`` and ``A_DIN``, and a read in that
cycle would be lost. The beat path therefore makes no request in it.
``commit_busy`` stays high for one cycle after the last commit, and
``init_done`` rises one cycle after the last fill write has been
registered. The encoders stay in ``ifr_lookup``, and their word reaches the
write registers of all four R2P macros, flop to flop. The address and data
registers load only with a write, behind a clock gate of their own. Loaded
every cycle, the registers of the four R2P wrappers would hold the same
word and synthesis would merge them into one. In test mode the gate is held
open and they load every cycle, which changes nothing, because they are
only read in the cycle after a write. While a write is held, ``A_DIN``, the write address, ``A_WEN`` and
``A_MEN`` come from the write register through at most one mux or OR gate,
so the macros' hold time on these pins (up to 1.08 ns at the slow corner)
must be met by delay that the flow adds on their nets. Read addresses
still come from the hash of the parse window through the address select.

Each R2P data output is captured twice. One register feeds the correction
and the EC register, the other the syndrome and parity trees, which span
the whole bank. Each ``A_DOUT`` pin then drives two flop inputs, and the
register behind the correction can stay by its pin. Only the syndrome copy
has a reset, because synthesis would merge two identical registers. The P2R
output registers feed only the bank mux, and the template's feed the
rewrite unit and one EC register, so they are captured once.

Units
=====

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``ifr_engine``
     - top, connects the units
   * - ``ifr_clocking``
     - rate mux, test mux and reset synchronizers, from cell wrappers
   * - ``ifr_ingress``
     - ingress port register, skid buffer, slot, discard after reset
   * - ``ifr_crc_check``
     - CRC-32 over each beat leaving the skid buffer, residue at the end
       beat, result queue for the aligner
   * - ``ifr_pipe``
     - PA to MT positions and their holds
   * - ``ifr_parser``
     - extended headers, frame class, fields from the parse window
   * - ``ifr_rewrite``
     - template read, listed-ID walk and lookups, result queue
   * - ``ifr_config``
     - command decode, reads, held writes, commit, replies
   * - ``ifr_lookup``
     - table port, init sequencer, hashes, ECC, compare and merge,
       contexts, port VF_IDs, template store, counters
   * - ``ifr_sram_r2p``, ``ifr_sram_p2r``, ``ifr_sram_template``
     - table macro with its write register and output registers
   * - ``ifr_aligner``
     - AL register, header build, ID replacement, 8 and 16-byte shifts,
       EOF invalidation
   * - ``ifr_crc_gen``
     - CG register, contribution, 32-bit CRC loop, CRC insert
   * - ``ifr_egress``
     - skid buffer and egress port register

Aligner
=======

The aligner builds each egress beat from two 8-byte halves. Counting the
halves of the frame from 0, with O and N the old and new extended header
lengths in halves, egress half k is new header half k for k < N, and
ingress half k - N + O otherwise. Egress beat j is emitted when ingress
beat j is in MT, or when the slot is, for the extra beat. When O > N the
aligner needs ingress beat j + 1 and reads it from EC, waiting for it if
it has not arrived. When O < N it keeps the previous MT beat in a residue
register. Listed IDs and the header fields are replaced in egress
coordinates, by the body word index (egress word less 2N).

CRC
===

``ifr_crc_check`` registers the contribution of each 128-bit beat, masked
to its valid words, and updates the 32-bit state in the next cycle, so its
one-cycle loop is only the state update. Its result for a frame is valid
two cycles after the end beat left the skid buffer. ``ifr_crc_gen`` does
the same over the egress bytes before the CRC word. The contribution of a
beat is computed into CG, and the loop selects the state matrix by the
number of words in the beat (4 for a full beat, 0 to 3 for an end beat),
then inserts the inverted state as the CRC word while the beat enters the
egress.
