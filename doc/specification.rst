===========================================
Rodrigues-IFR inter-fabric routing engine
===========================================

Rodrigues-IFR (``ifr_engine``) translates Fibre Channel frames between
virtual fabrics for one four-port group of the 4GFC router. Frames come from
the buffer manager on a 128-bit stream. The engine checks the CRC, finds the
extended headers, looks up the destination and source N_Port IDs in two
SEC-DED protected tables, rebuilds the VFT and IFR headers, replaces listed
N_Port IDs in link-service and name-server payloads, regenerates the CRC and
hands the frame back on a matching egress stream. Frames it cannot handle go
to the control processor unchanged. Configuration frames from the control
processor write and read the tables and the virtual-fabric contexts.

The block is flat, in IHP SG13G2, clocked at 137.5 MHz (HIGH) or 68.75 MHz
(LOW), with full scan (SHIFT) on the same layout. This document is the
specification of record. Port timing, the visible registers and the
outcome of colliding requests are in the interface description.
Chip-level obligations are in the integration notes.

.. contents::
   :local:
   :depth: 1

Stream format
=============

A beat carries 16 bytes. Byte 0 of a beat, the first byte on the link, is
in bits [7:0], and byte k is in bits [8k+7:8k]. The frame's bytes follow
each other across beats with no gap, so frame byte b is beat b/16, byte
b mod 16. A Fibre Channel word is big-endian on the link: in the word at
frame bytes 4w to 4w+3, byte 4w holds bits 31:24.

A frame spans a start beat (``in_start``) to an end beat (``in_end``),
both set on a one-beat frame, which never occurs because the smallest frame
(24 header bytes and the CRC) takes two beats. ``in_empty`` on the end beat
gives the number of unused 32-bit words at the top of the end beat (0 to
3). Frames are whole words. The CRC word is the last word of every frame.
``in_sof``, ``in_port`` and ``in_cp`` are read on the start beat and
``in_eof`` on the end beat. The egress stream uses the same format.
``out_port`` carries the frame's ingress port, and ``out_sof``,
``out_port`` and ``out_cp`` hold their values on every beat of the
frame.

.. list-table:: Delimiter codes
   :header-rows: 1

   * - ``sof`` code
     - delimiter
     - ``eof`` code
     - delimiter
   * - 0
     - SOFf
     - 0
     - EOFn
   * - 1
     - SOFi1
     - 1
     - EOFt
   * - 2
     - SOFn1
     - 2
     - EOFni
   * - 3
     - SOFi2
     - 3
     - EOFa
   * - 4
     - SOFn2
     - 4
     - EOFdt
   * - 5
     - SOFi3
     - 5
     - EOFdti
   * - 6
     - SOFn3
     - 6
     - EOFrt
   * - 7
     - SOFi4
     - 7
     - EOFrti
   * - 8
     - SOFn4
     -
     -
   * - 9
     - SOFc1
     -
     -
   * - 10
     - SOFc4
     -
     -

Codes 11 to 15 of ``sof`` are passed unchanged and count as a continuing
delimiter. SOFi1 to SOFi4 start a sequence. All other codes continue one.

Frame layout
============

A frame is an optional sequence of extended headers, the 24-byte frame
header, the payload and the CRC word. The extended headers are 8 bytes each
and are recognized by the routing control byte at their start.

.. list-table:: Frame header (byte offsets within the frame header)
   :header-rows: 1

   * - bytes
     - field
     - engine use
   * - 0
     - R_CTL
     - class, configuration code 0xF in bits 7:4
   * - 1 to 3
     - D_ID
     - translated
   * - 4
     - CS_CTL
     - unchanged
   * - 5 to 7
     - S_ID
     - translated
   * - 8
     - TYPE
     - class
   * - 9 to 23
     - F_CTL, SEQ_ID, DF_CTL, SEQ_CNT, OX_ID, RX_ID, parameter
     - unchanged

The VFT header starts with R_CTL 0x50 and the IFR header with R_CTL 0x51.
Bit numbers below are those of the big-endian header words.

.. list-table:: VFT header
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 31:24
     - R_CTL, 0x50
   * - 0
     - 23:22, 21:18, 17:16
     - version, type, reserved (written as 0)
   * - 0
     - 15:13
     - priority
   * - 0
     - 12:1
     - VF_ID
   * - 0
     - 0
     - reserved
   * - 1
     - 31:24
     - HopCt
   * - 1
     - 23:0
     - reserved

.. list-table:: IFR header
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 31:24
     - R_CTL, 0x51
   * - 0
     - 23:22
     - version (written as 0)
   * - 0
     - 21:19
     - priority
   * - 0
     - 18
     - ETV, expiration time valid (written as 0)
   * - 0
     - 17
     - HCV, hop count valid
   * - 0
     - 16:12
     - reserved
   * - 0
     - 11:0
     - DF_ID, destination fabric
   * - 1
     - 31:24
     - Exp_Time (written as 0)
   * - 1
     - 23:12
     - SF_ID, source fabric
   * - 1
     - 11:8
     - reserved
   * - 1
     - 7:0
     - Hop_Cnt

The parser looks at frame byte 0 and, if that starts an extended header,
at byte 8. A frame has zero, one or two extended headers, in either order.
If both are of one kind, the first gives the VF_ID, priority and hop
count, and both are removed. A third is not looked for: byte 16 is then
taken as the frame header's R_CTL. The old extended header length is
called O (0, 8 or 16 bytes) below, and the frame header starts at frame
byte O.

CRC
===

The CRC is the IEEE 802.3 CRC-32 over every frame byte before the CRC word,
in stream order, with each byte's bit 0 first. The register starts at all
ones, and the CRC word is the inverted register, its bits 7:0 in the
first CRC byte. The check runs the same register over the whole frame,
CRC word included, and a good frame leaves 0xDEBB20E3.

A frame whose check fails is counted in the CRC error counter and leaves
with an invalid EOF, whatever its destination: EOFn and EOFt become EOFni,
EOFdt becomes EOFdti and EOFrt becomes EOFrti. The other codes are already
invalid and are kept. Every frame leaves with a CRC computed afresh over its
egress bytes, so a damaged frame carries a good CRC and an invalid EOF.

Frame classes
=============

Each frame is given exactly one of the following treatments, in this order
of precedence.

1. **Configuration.** No extended header, R_CTL bits 7:4 equal to 0xF and
   ``in_cp`` set on the start beat. Its commands are executed and it
   returns as its own reply (see Configuration).
2. **Exception.** Any of the conditions in the table below. The frame
   leaves unchanged, with ``out_cp`` set. Only the EOF and the CRC are
   rewritten, as described under CRC.
3. **Forwarded.** Every other frame. Its D_ID and S_ID are translated, its
   extended headers are rebuilt and any listed payload IDs are replaced.

.. list-table:: Exception conditions
   :header-rows: 1

   * - condition
     - reason code
   * - R_CTL bits 7:4 equal to 0xF without the configuration conditions
     - 1
   * - no valid context has the ingress VF_ID
     - 2
   * - D_ID is not a proxy ID of the ingress fabric
     - 3
   * - the P2R entry of the D_ID is not valid
     - 4
   * - no valid context has the P2R entry's destination VF_ID
     - 5
   * - no R2P bank holds {ingress VF_ID, S_ID}
     - 6
   * - an uncorrectable ECC error in any entry the frame read
     - 7
   * - the incoming hop count is 1
     - 8
   * - the payload action is control processor, a link-service or
       name-server frame takes no template, or a listed ID fails
     - 9

The reason code is not visible on the ports. It is recorded here because
the reference model uses it and the exception counter counts every
exception frame alike.

Virtual-fabric contexts
=======================

The engine holds ``VF_CONTEXTS`` contexts in flip-flops, 16 in this design.
The RTL supports 16 to 40.
A context describes one virtual fabric as seen by the router.

.. list-table:: Context fields (configuration data bits)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 40
     - valid
     - context in use
   * - 39:28
     - VF_ID
     - the fabric's virtual-fabric identifier
   * - 27:20
     - domain
     - the router's domain in this fabric
   * - 19:13
     - area
     - the upper 7 bits of the router's proxy area in this fabric
   * - 12
     - tag_vft
     - frames into this fabric carry a VFT header
   * - 11
     - tag_ifr
     - frames into this fabric carry an IFR header
   * - 7:0
     - hop_limit
     - hop count given to frames that arrive without one (0: not counted)

Bits 10:8 and 63:41 are written as zero and read as zero.

Each of the four ports also has a default VF_ID (12 bits, reset 0), used
for frames that arrive without a VFT header.

The **ingress VF_ID** of a frame is the VF_ID of its VFT header, or the
default VF_ID of ``in_port`` when it has none. The **ingress context** is
the lowest-numbered valid context with that VF_ID.

A **proxy ID** of a fabric is a 24-bit N_Port ID whose bits 23:16 equal
the context's domain and bits 15:9 its area. Bits 8:0 are the proxy index,
which is also the P2R index.

Tables
======

.. list-table::
   :header-rows: 1

   * - table
     - macros
     - data bits
     - stored
   * - R2P, real to proxy
     - 4 banks of 256 x 64
     - 57
     - SEC-DED (64,57)
   * - P2R, proxy to real
     - 2 banks of 256 x 48
     - 41
     - SEC-DED (48,41)
   * - templates
     - 1 of 256 x 32
     - 32
     - plain

.. list-table:: R2P entry
   :header-rows: 1

   * - bits
     - field
   * - 56
     - valid
   * - 55:44
     - VF_ID of the fabric where the N_Port is real
   * - 43:20
     - real N_Port ID
   * - 19:11
     - proxy index
   * - 10:0
     - spare, written as given

.. list-table:: P2R entry
   :header-rows: 1

   * - bits
     - field
   * - 40
     - valid
   * - 39:28
     - destination VF_ID, where the N_Port is real
   * - 27:4
     - real N_Port ID
   * - 3:0
     - spare, written as given

Hash functions
--------------

R2P is a four-way hashed table. The key of a lookup is
K = {VF_ID, N_Port ID}, 36 bits, with the ID in K[23:0]. Split K into the
bytes K0 = K[7:0], K1 = K[15:8], K2 = K[23:16], K3 = K[31:24] and the nibble
K4 = {4'b0, K[35:32]}. Bank b (0 to 3) is addressed by

    h_b = rotl8(K0, 0) ^ rotl8(K1, 3b) ^ rotl8(K2, 6b) ^ rotl8(K3, 9b) ^ rotl8(K4, 12b)

where rotl8(x, r) rotates the byte x left by r mod 8 bits. Bank 0 is thus
a plain XOR fold. Example: VF_ID 0x005 and ID 0x010203 give K0 = 0x03,
K1 = 0x02, K2 = 0x01, K3 = 0x05 and K4 = 0x00, so h_0 = 0x05 and h_1 =
0x03 ^ 0x10 ^ 0x40 ^ 0x0A = 0x59.

All four banks are read in parallel. A bank hits when its entry is valid and
its VF_ID and real N_Port ID equal the key. The control processor places
entries so that at most one bank hits. If several do, the lowest-numbered
bank is used.

P2R index i (9 bits) is bank i[8], address i[7:0].

SEC-DED codes
-------------

Both codes are an extended Hamming code in systematic form. For k data bits
(57 or 41), number the Hamming positions 1 to 63 (R2P) or 1 to 47 (P2R).
Positions that are powers of two hold the six check bits c0 to c5. Data bit
i sits at the i-th position, counting from 0, that is not a power of two,
so data bit 0 is at position 3, bit 1 at 5, bit 2 at 6, bit 3 at 7, bit 4
at 9 and so on. Check bit c_j is the XOR of the data bits whose position
has bit j set. The stored word is {p, c5..c0, data}, with the data in the
low k bits, the check bits above it and p, the XOR of the data and check
bits, at the top (bit 63 of R2P, bit 47 of P2R).

On a read the syndrome s (6 bits) is the recomputed checks XOR the stored
ones, and e is the XOR of all stored bits. s = 0 and e = 0 is a clean
entry. e = 1 is a single error: s names the position of the flipped bit (0
for p itself), the data bit there is corrected, and an error at a check
bit or at p needs no data correction. e = 0 with s not zero is a double
error, and so is e = 1 with s naming a position beyond the code's length.
The all-zero word is a valid code word, so the zero entries written after
reset read back clean.

Templates
---------

.. list-table:: Template word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:30
     - action
     - 0 control processor, 1 pass, 2 rewrite, 3 control processor
   * - 29
     - reserved
     -
   * - 28:24
     - offset
     - first listed word, counted in words from the payload start
   * - 23:20
     - stride
     - words between listed IDs
   * - 19:16
     - count
     - number of listed IDs
   * - 15:0
     - reserved
     -

The action bits of all 256 templates are also held in flip-flops, written
together with the macro, so that the action is known as soon as the
command code is seen. After reset every template is zero, so every
link-service and name-server frame goes to the control processor until its
template is written.

Forwarding
==========

For a forwarded frame the engine reads the P2R entry at D_ID bits 8:0 and
the four R2P entries of {ingress VF_ID, S_ID}. The **egress context** is
the lowest-numbered valid context with the P2R entry's destination
VF_ID. The frame leaves with:

- D_ID replaced by the P2R entry's real N_Port ID,
- S_ID replaced by {egress domain, egress area, proxy index of the hitting
  R2P entry},
- its old extended headers removed and new ones built from the egress
  context: a VFT header if tag_vft is set, then an IFR header if tag_ifr is
  set,
- every other byte unchanged, apart from listed payload IDs.

The new VFT header carries the destination VF_ID, the priority of the
incoming VFT header (0 without one) and HopCt equal to the outgoing hop
count. The new IFR header carries DF_ID equal to the destination VF_ID,
SF_ID equal to the ingress VF_ID, the same priority, HCV set when the
outgoing hop count is not zero, and Hop_Cnt equal to the outgoing hop
count. All reserved and version fields are zero.

The incoming hop count is the VFT header's HopCt if the frame has one, else
the IFR header's Hop_Cnt if it has one with HCV set, else 0. A frame whose
incoming hop count is 1 has run out of hops and is an exception. The
outgoing hop count is the incoming one less 1 when it is above 1, and the
egress context's hop_limit when it is 0.

The frame length changes by N - O bytes, where N (0, 8 or 16) is the new
extended header length. A frame therefore grows or shrinks by at most 16
bytes, one beat.

Payload rewrite
===============

A forwarded frame is a **link-service request** if its R_CTL is 0x22 and
its TYPE is 0x01, and a **name-server request** if its R_CTL is 0x02 or
0x03, its TYPE is 0x20 and bit 15 of its command code is clear. The command
code is payload byte 0 (8 bits) for a link-service request and payload bytes
8 and 9 (16 bits, big-endian) for a name-server request, where the payload
starts at frame byte O + 24.

The template index is {0, code[6:0]} for a link-service request and
{1, code[9:8] ^ code[6:5], code[4:0]} for a name-server request. For
example PLOGI (0x03) uses template 0x03, GPN_ID (0x0112) template 0xB2
and RPN_ID (0x0212) template 0xD2. Codes that share an index share a
template.

The following frames go to the control processor without a template:
link-service replies (R_CTL 0x23 and TYPE 0x01, which include LS_ACC and
LS_RJT), name-server responses (R_CTL 0x02 or 0x03, TYPE 0x20 and code
bit 15 set, such as FS_ACC and FS_RJT), link-service and name-server
frames whose SOF does not start a sequence (the later frames of a
multi-frame sequence), and requests whose command code is not wholly
before the CRC word. The engine keeps no exchange state, so it cannot tell
what a reply lists.

The command code lies in one 32-bit word, frame bytes O + 24 to O + 27 of a
link-service request and O + 32 to O + 35 of a name-server request. The
code is before the CRC word when its word ends at least four bytes before
the end of the frame. Otherwise the code's word is the CRC word, an unused
word of the end beat or beyond the frame. Its bytes then select no
template, and the frame is an exception with reason 9 whatever they hold.
For example, a link-service
request without extended headers and without payload is 28 bytes long, so
the byte at the place of its code is the first CRC byte. Such a request
still has its header lookup, which counts for the ECC counters, but no
listed ID is looked up.

The template's action then decides:

- **pass**: the frame is forwarded with its payload unchanged,
- **control processor**: the frame is an exception (reason 9),
- **rewrite**: listed word k, for k from 0 to count - 1, is payload word
  offset + k x stride. Its low 24 bits (bytes 1 to 3 of the word) are an
  N_Port ID, which is translated and replaced. Byte 0 of the word is kept.

A rewrite template with count 0 acts as pass. A rewrite becomes a control
processor action when the count is above 8, when the stride is 0 while the
count is above 1, when the last listed word ends beyond frame byte 95, or
when a listed word is the CRC word or lies beyond it. A template refused
for its count, stride or byte-95 limit makes no listed lookup. When a
listed word is the CRC word or lies beyond it, the listed words before it
are still looked up and counted.

A listed ID is translated like this. If it is a proxy ID of the ingress
fabric, it is looked up in P2R at its bits 8:0, and the entry must be valid
with a destination VF_ID equal to the frame's. The ID becomes the entry's
real N_Port ID. Otherwise it is looked up in R2P with the key {ingress
VF_ID, ID}, and it becomes {egress domain, egress area, proxy index}.
Every listed ID reads the P2R entry at its bits 8:0 and the four R2P
entries of {ingress VF_ID, ID}. An error in any of them counts, and an
uncorrectable one makes the frame an exception. A miss on any listed ID
also makes the whole frame an exception, unchanged.

Configuration
=============

A configuration frame has the form below. Its frame header is kept as it is
(bytes 0 to 23), bytes 24 to 31 are reserved, and each following 16-byte
beat, beats 2 onward, carries one command. The last beat holds only the CRC
word, so a frame with n commands is 36 + 16n bytes long.

.. list-table:: Command (words in frame order)
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 31:28
     - opcode: 0 none, 1 write, 2 read, 3 raw write, 4 raw read
   * - 0
     - 27:24
     - table
   * - 0
     - 23:16
     - status, written by the engine in the reply
   * - 0
     - 15:8
     - reserved
   * - 0
     - 7:0
     - address
   * - 1
     - 31:0
     - data bits 63:32
   * - 2
     - 31:0
     - data bits 31:0
   * - 3
     - 31:0
     - reserved

.. list-table:: Tables of the command set
   :header-rows: 1

   * - table
     - contents
     - addresses
     - write and read
   * - 0 to 3
     - R2P bank 0 to 3
     - 0 to 255
     - data 56:0 through the ECC encoder; raw: all 64 stored bits
   * - 4, 5
     - P2R bank 0, 1
     - 0 to 255
     - data 40:0 through the encoder; raw: the 48 stored bits in 47:0
   * - 6
     - templates
     - 0 to 255
     - data 31:0, raw the same
   * - 7
     - contexts
     - 0 to VF_CONTEXTS - 1
     - the context fields above
   * - 8
     - port default VF_ID
     - 0 to 3
     - data 11:0
   * - 9
     - counters
     - 0 to 3
     - data 15:0; a write sets the counter

For tables 6 to 9 a raw write or read is the same as a plain one. Data bits
above a field read as zero.

A read returns the data in words 1 and 2 of the same command in the reply. A
read of R2P or P2R passes the ECC decoder and returns the corrected data
bits. A raw read returns the stored word. Reads happen as the frame passes,
so they see the state from before the frame. Writes are held until the end
beat has passed the CRC check with EOFn or EOFt, and are then committed in
command order before the next frame is looked up. A configuration frame
with a bad CRC or another EOF writes nothing. The reply still carries the
read data and the status bytes. Its EOF is made invalid only after a bad
CRC, as for every frame.

.. list-table:: Status byte
   :header-rows: 1

   * - value
     - meaning
   * - 0x00
     - done (for a write: accepted, and committed if the frame is good)
   * - 0x01
     - unknown opcode or table
   * - 0x02
     - address out of range
   * - 0x03
     - beyond the fourth command, not executed
   * - 0x04
     - read found an uncorrectable error (the data is as decoded)

At most four commands are executed per frame. Every command after the
fourth returns status 0x03, whatever its opcode. Opcode 0 returns status 0
and does nothing. A command is only executed if its beat is a full beat
before the end beat. A beat that is not, the end beat itself, is returned
unchanged. The reply is the same frame with ``out_cp`` set, the
status bytes and read data merged in, and a fresh CRC. Nothing else
changes.

Counters
========

.. list-table::
   :header-rows: 1

   * - address
     - counter
   * - 0
     - lookups in which at least one entry had a corrected single error
   * - 1
     - lookups in which at least one entry had an uncorrectable error
   * - 2
     - frames with a bad input CRC
   * - 3
     - exception frames sent to the control processor

A lookup is the header lookup of a frame or the lookup of one listed
payload ID. Every frame but a configuration frame gets a header lookup, and
the listed IDs that section Payload rewrite names are looked up even where
the frame turns out to be an exception. All of these lookups count.
Configuration reads are not counted. The counters are 16 bits,
saturate at 0xFFFF and reset to zero.

A counter read includes the counts of every frame ahead of its
configuration frame in the stream and of no frame behind it. The interface
description, section Requests that meet, gives the rule in full.

Latency and throughput
======================

A beat takes the same path through nine registers, and the stream never
reorders. The ingress port register (IN) and the egress port register
(OUT) are eight cycles apart, so the first beat of a frame that is not
stalled leaves 8 cycles after it entered IN, against the limit of 9. A frame
that grows by a beat leaves its last beat 9 cycles after the last beat
entered, against 11.

Whether a frame grows is known only after its lookup. After the end beat of
every frame with fewer than two extended headers, the ingress therefore
puts one empty slot into the pipeline, which a growing frame fills with its
extra beat. The slot travels like a beat, so backpressure or a stall
cannot remove it. When the ingress is saturated, ``in_ready`` drops for one
cycle per such frame.

The group's 1.7 GB/s is a line rate, and each frame also carries its SOF,
its EOF and at least six idle words, 32 bytes, on the link. The throughput
figure is therefore counted in line bytes (frame bytes plus 32). A
two-beat frame takes three cycles, 45.8 million frames per second against
at most 28.3 million from four 4GFC links.

Payload rewrite and configuration frames can stall the ingress. A frame
with a rewrite template holds its command beat at the parse stage until the
template has been read, and holds its first beat before the aligner until
every listed ID has been looked up. A frame behind such a frame waits too,
and the latency bound does not cover it. A configuration frame's writes
hold the next frame at the parse stage until they are committed, one a
cycle, and for one cycle more while the last of them reaches its table. A
counter read holds its configuration frame at the parse stage until the
first beats of the frames ahead, and its own, have left the MT stage.
The interface description gives these waits in cycles.

Reset
=====

``rst_n`` is asserted asynchronously and released through a synchronizer
in each clock domain. During reset and until the initialization below has
finished, ``in_ready`` and ``out_valid`` are low. Reset drops every frame in
flight, clears the contexts, the port VF_IDs, the template actions and the
counters, and starts the initialization, which writes a zero entry to all
256 addresses of every macro (256 cycles). ``in_ready`` rises only after
the last zero entry has been written. After reset the ingress discards
beats up to the next ``in_start``, so a frame cut by the reset is never
taken in part. A frame that was partly sent on egress stays open, and the
buffer manager drops it (see the integration notes).

Rates and the rate switch
=========================

``rate_sel`` low selects HIGH, where ``eng_clk`` is ``pll_clk`` (137.5 MHz),
and high selects LOW, where ``eng_clk`` is ``pll_div2_clk`` (68.75 MHz).
``rate_sel`` is asynchronous. The glitch-free mux first stops the running
clock, low, and then starts the other. The switch is done, with ``eng_clk``
running from the new source, within 8 cycles of ``pll_div2_clk`` after
``rate_sel`` changes, in both directions, and no high or low phase of
``eng_clk`` is shorter than 3.6 ns. The engine's state is kept across the
switch. The buffer manager switches only with the engine drained and idle,
and changes its own clock on the same select. ``rate_sel`` then holds for
at least 8 cycles of ``pll_div2_clk``.

Test mode
=========

With ``scan_mode`` high, ``scan_clk`` clocks every engine flip-flop, and
the reset synchronizers are bypassed so that ``rst_n`` resets the engine
directly. Both stages of every synchronizer are held cleared, so leaving
test mode always passes through reset and reruns the initialization.
``scan_en`` selects shift on the 16 chains from ``scan_in[15:0]`` to
``scan_out[15:0]``. ``scan_mode`` changes only while ``scan_clk`` is low.
