Unit interfaces
===============

This note fixes the module boundaries, the internal stream and block formats and
the handshakes between units. The behaviour at the pins and at the host
registers is in the interface document. The rules behind each field (SecTAG,
GCM inputs, replay, commit) are in the specification.

Conventions
-----------

- Verilog-2005, one module per file in ``rtl/``, module and file names start
  with ``kd_``.
- Every reset is active high and synchronous to its own clock unless the port
  list says otherwise. Reset names end in ``_rst``.
- Byte order is big-endian everywhere: the first byte on the wire is in the
  most significant bits of a word or block (bits ``[15:8]`` of a 16-bit word,
  bits ``[127:120]`` of a 128-bit block). This matches the bit order of the GCM
  definition, so no swapping is needed in AES or GHASH.
- ``VARIANT`` is 0 for STD (GCM-AES-128, 32-bit PN) and 1 for XPN
  (GCM-AES-XPN-256). Constants are in ``rtl/kd_defs.vh``.

Clock domains
-------------

=============== ============ ==============================================
Clock           Frequency    Logic
=============== ============ ==============================================
``clk_core``    93.75 MHz    lanes, buffers' core sides, SA table, registers
``clk_tx``      125 MHz      all eight MAC TX, RGMII output DDR
``rxc[n]``      125 MHz      RGMII input DDR, MAC RX n, RX FIFO write side
``sck``         <= 25 MHz    SPI shift register
=============== ============ ==============================================

Ports are numbered 0 to 7: 0 to 3 are client ports C0 to C3, 4 to 7 are WAN
ports W0 to W3. Channel n pairs port n with port n+4.

Frame stream
------------

Frames move between units as a stream of 18-bit words ``{ctl[1:0], data[15:0]}``
with ``valid``/``ready`` flow control (a word moves on a cycle where both are
high). The same 18 bits are stored in every frame FIFO.

======= ========= ==============================================================
ctl     Name      Meaning
======= ========= ==============================================================
2'b11   HEAD      First word of a frame from a MAC RX. ``data`` is the frame
                  length in bytes without FCS when that length is below 64,
                  otherwise 0.
2'b00   DATA2     Two frame bytes, ``[15:8]`` first.
2'b01   DATA1     One frame byte in ``[15:8]``. Only as the last data word.
2'b10   END       Last word of every frame. ``data[15]`` good, ``[14]`` FCS
                  error, ``[13]`` too long, ``[12]`` overflow or lost clock,
                  ``[11:0]`` frame length in bytes without FCS.
======= ========= ==============================================================

A frame with ``good`` clear is aborted. A writer that loses its frame part way
(clock loss, reset, overflow) still closes it with an END word whenever the
reader may already have seen part of it. Frames from a MAC RX never contain
the FCS, and frames into a MAC TX never contain one either.

Frame FIFOs and publishing
--------------------------

Every clock crossing of frame data is a dual-clock RAM with gray-coded
pointers. The writer keeps a private write pointer and a published pointer,
and only published words are visible to the reader.

- MAC RX (every port) publishes a frame once its first 32 data words or its
  END word are written. Its HEAD word is rewritten at that moment, so the
  reader always finds the final HEAD. A frame shorter than 64 bytes with FCS
  (runt) and a received PAUSE frame are rolled back and never seen.
- The WAN TX FIFO (egress output, core to ``clk_tx``) publishes a frame once
  ``TX_START_WORDS`` words or its END are written, then every word. A MAC TX
  therefore starts a frame as soon as any of it is visible.
- The client TX FIFO is the ingress verify-and-hold buffer. Its writer
  publishes a frame only on ``commit`` and rolls it back on ``drop``. The MAC
  TX never sees an unverified byte.

Both sides of a FIFO are reset together. A reset on either side is carried to
the other through a two-flop synchronizer, and each side holds its pointers
cleared until it has seen the other side out of reset. A writer cut off in the
middle of a frame discards the rest of that frame.

The FIFO also carries a gray-coded count of published END words, so the reader
knows how many complete frames it holds (``frames``).

Port unit ``kd_port``
---------------------

One per RGMII port. It contains the I/O cells, MAC RX, MAC TX, both FIFOs, the
PAUSE sender and the PAUSE honour logic. Parameters: ``CLIENT`` (1 for ports 0
to 3), ``RX_AW`` (RX FIFO address bits: 12 for client ports, the 8 KB PAUSE
buffer, 10 for WAN ports), ``TX_AW`` (12 for client ports, the 8 KB hold
buffer, 10 for WAN ports), ``MAX_BYTES`` (largest frame with FCS: 2000 client,
2032 WAN).

=================== ===== ======= =================================================
Port                Dir   Clock   Meaning
=================== ===== ======= =================================================
rgmii_rxc           in    pin     RX clock pin
rgmii_rx_ctl        in    rxc     RX_CTL pin
rgmii_rxd[3:0]      in    rxc     RXD pins
rgmii_txc           out   tx      TXC pin (ODDR)
rgmii_tx_ctl        out   tx      TX_CTL pin (ODDR)
rgmii_txd[3:0]      out   tx      TXD pins (ODDR)
rxc_out             out   --      buffered RX clock, to the clock monitor
clk_tx, clk_core    in    --
tx_rst              in    tx      MAC TX reset
rx_rst              in    async   MAC RX reset, asserted asynchronously, released
                                  on ``rxc`` inside the unit
core_rst            in    core    core-side reset of both FIFOs
rx_valid..rx_ctl    out   core    RX stream towards the lane (or PAUSE buffer
                                  reader); ``rx_ready`` in
rx_words[RX_AW:0]   out   core    published words not yet read
rx_frames[7:0]      out   core    published complete frames not yet read
tx_valid, tx_data,  in    core    TX stream from the realigner; ``tx_ready`` is
tx_ctl                            constant 1 while ``tx_ok``; words that arrive
                                  while not ``tx_ok`` are discarded
tx_commit, tx_drop  in    core    client port only: publish or roll back the
                                  frame whose END was written last
tx_ok               out   core    both sides of the TX FIFO out of reset
tx_words[TX_AW:0]   out   core    words written and not yet read (uncommitted
                                  words included)
pause_req           in    core    pulse: send one PAUSE frame with
                                  ``pause_quanta`` at the next frame boundary
pause_quanta[15:0]  in    core
pause_busy          out   core    a request is pending
mac_addr[47:0]      in    core    source address of PAUSE frames. Quasi-static:
                                  changed only while the channel is disabled
ev_*                out   core    one-cycle event pulses, see below
=================== ===== ======= =================================================

Events: ``ev_rx_frame`` (frame published with good END), ``ev_rx_fcs``,
``ev_rx_runt``, ``ev_rx_long``, ``ev_rx_overflow``, ``ev_rx_pause``,
``ev_tx_frame``, ``ev_tx_underrun``, ``ev_tx_pause``. Each crosses to the core
by a toggle synchronizer. Events of one kind are at least one minimum frame
apart, far longer than the synchronizer.

The MAC TX pads every frame to 60 bytes and appends the FCS. For an END with
``good`` clear, it inverts the FCS and asserts TX_ER (TX_CTL high with TX_EN
low on the second edge) on the last FCS byte. If the FIFO runs empty inside a
frame it ends the frame the same way, counts an underrun and discards the rest
of that frame from the FIFO.

Lane
----

Each direction has one lane, ``kd_lane`` with ``DIR`` 0 (egress) or 1
(ingress). It contains the splitter, the AES pipeline, the GHASH engine and the
realigner.

Slot schedule
~~~~~~~~~~~~~

A free-running 3-bit counter ``phase`` runs in the core domain. Slot ``k``
covers ``phase`` values ``2k`` and ``2k+1`` and belongs to channel ``k``. A
channel's block enters the AES and GHASH units only on ``phase == 2k``. Both
lanes use the same counter.

Splitter
~~~~~~~~

The splitter has one block former per channel. A former reads its channel's
frame stream 16 bits at a time and writes each halfword at its position in a
128-bit block register, so the byte shift is a write enable per halfword, not
a barrel shifter. All cut points in front of the confidential data (12 bytes
of DA and SA, 4 of tag, 8 or 16 of SecTAG, 0, 30 or 50 of offset) are even, so
halfword positions suffice. Only the frame end can be odd. Each former has two
block registers, one being filled and one waiting for its slot, so it keeps up
with one block per slot.

Block kinds issued into the lane:

======= ===== ===========================================================
kind    Code  Content
======= ===== ===========================================================
A       2'd0  additional data: DA, SA, SecTAG, offset bytes, zero padded.
                The first A block of a frame also starts E(K, J0)
C       2'd1  confidential data, zero padded past ``bytes``
L       2'd2  length block ``len(A)*8 || len(C)*8``, 64 bits each
======= ===== ===========================================================

Slot fields carried alongside each block: ``kind``, ``bytes`` (1 to 16 valid
bytes), ``ch``, ``ctx`` (SA context, ``2*ch + slot``), ``gen`` (SA generation),
``first`` (first block of a frame), ``last`` (the L block), ``ctr`` (32-bit
counter for C blocks, 2 for the first C block), ``iv[95:0]`` is held per
channel and frame in the former.

Ingress formers hold the last 16 bytes of every frame back, so those bytes
become the received ICV and never enter GHASH or AES. The 802.1Q tag is kept
out of A in both directions and carried beside the frame to the realigner.

AES pipeline ``kd_aes_pipe``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================ ===== =============================================
Port                         Dir   Meaning
============================ ===== =============================================
clk, rst                     in
in_valid                     in    at most one block in any two cycles
in_ctx[2:0]                  in    SA context whose round keys are used
in_block[127:0]              in    counter block ``IV || ctr``
out_valid, out_block[127:0]  out   E(K, in_block), exactly ``LATENCY`` cycles
                                   after ``in_valid``
kx_valid, kx_ctx, kx_key     in    install a key into context ``kx_ctx``
                                   (``kx_key[255:128]`` for STD); held until
                                   ``kx_ready``
kx_ready                     out
kx_done, kx_h[127:0]         out   pulse when the round keys are stored; ``kx_h``
                                   is H = E(K, 0^128)
============================ ===== =============================================

``LATENCY`` is a localparam derived from ``VARIANT`` and is also defined in
``kd_defs.vh`` as ``KD_AES_LAT_STD`` and ``KD_AES_LAT_XPN``. Key installation
never writes a context that has a block in the pipeline; the SA table
guarantees this (see the commit rules).

GHASH engine ``kd_ghash``
~~~~~~~~~~~~~~~~~~~~~~~~~

============================ ===== =============================================
Port                         Dir   Meaning
============================ ===== =============================================
clk, rst                     in
in_valid                     in    at most one block in any two cycles
in_ch[1:0]                   in    accumulator to use
in_first                     in    start the accumulator from zero
in_last                      in    report the result of this block
in_x[127:0]                  in    GHASH input block
in_h[127:0]                  in    hash key of the block's SA context
out_valid, out_ch, out_s     out   ``(acc ^ x) * H`` of an ``in_last`` block,
                                   exactly ``KD_GHASH_LAT`` cycles after input
============================ ===== =============================================

The accumulator of a channel must be updated within 8 cycles, before the
channel's next slot. ``KD_GHASH_LAT`` is at most 8.

Realigner
~~~~~~~~~

The realigner has one output former per channel. It takes the processed
blocks of its channel and writes the output frame 16 bits per cycle into the
port's TX stream: DA and SA, the 802.1Q tag if the frame had one, then
(egress) the SecTAG, offset bytes, ciphertext and ICV, or (ingress) the offset
bytes and plaintext. A one-byte residue register handles an odd number of
confidential bytes. Its output rate, 2 bytes per cycle, is above the slot rate
of 16 bytes per 8 cycles, so it never falls behind.

Egress ICV is ``T = S ^ E(K, J0)``. Ingress compares ``T`` with the held
back ICV and sends the verdict to the SA table before it commits or drops the
frame in the hold buffer.

Flow control into the lane: the egress splitter issues a channel's blocks only
while that channel's WAN TX FIFO holds fewer than ``TX_LOW_WATER_WORDS``
words. The ingress splitter starts a frame only when the hold buffer has room
for the largest ingress output frame. Blocks in flight are then always
accepted.

SA table interface
------------------

Egress, per frame, valid/ready request and a response some cycles later:

=========================== ===== ==============================================
Signal                      Dir   Meaning
=========================== ===== ==============================================
txq_valid, txq_ch[1:0]      in    frame start on channel ``ch``; held until
                                  ``txq_ready``
txq_ready                   out
txr_valid                   out   response pulse, in request order
txr_drop, txr_reason[1:0]   out   drop the frame: 0 channel disabled or down,
                                  1 no usable SA
txr_ctx[2:0], txr_gen[3:0]  out   SA context and generation to use
txr_an[1:0], txr_pn[31:0]   out   AN and PN for the SecTAG (low half for XPN)
txr_iv[95:0]                out   GCM IV of the frame
txr_sci[63:0], txr_sc       out   SCI and whether to put it in the SecTAG
txr_offset[1:0]             out   0, 30 or 50 bytes (codes 0, 1, 2)
txd_valid, txd_ctx          in    the frame's ICV has left the lane
=========================== ===== ==============================================

Ingress, per frame at parse time:

=========================== ===== ==============================================
Signal                      Dir   Meaning
=========================== ===== ==============================================
rxq_valid, rxq_ch           in    held until ``rxq_ready``
rxq_an[1:0], rxq_pn[31:0]   in    from the SecTAG
rxq_sc, rxq_sci[63:0]       in    SCI present and its value
rxq_ready                   out
rxr_valid                   out   response pulse, in request order
rxr_nosa, rxr_nosci         out   no valid SA with that AN, or unknown SCI
rxr_ctx, rxr_gen            out
rxr_pn[63:0]                out   recovered PN (STD: zero-extended)
rxr_iv[95:0]                out   GCM IV
rxr_offset[1:0]             out
=========================== ===== ==============================================

Ingress verdict, one per frame that was accepted at parse:

=========================== ===== ==============================================
rxv_valid, rxv_ch           in    pulse
rxv_ctx, rxv_gen, rxv_pn    in    as returned at parse
rxv_icv_ok                  in    tag comparison
rxv_good                    in    END good and FCS good
rxv_badtag                  in    SecTAG fault found only at the frame end
                                  (SL against the length, frame too short)
rxv_octets[11:0]            in    plaintext octets for the octet counter
rxa_valid, rxa_ok           out   response pulse, in verdict order: commit
                                  (``ok``) or drop the frame
=========================== ===== ==============================================

The SA table classifies each frame at its verdict in a fixed priority, using
the PN state left by the channel's preceding frame (see the specification).

Frames dropped by the splitters before the lane report to the statistics
block through one-cycle pulses per channel: ``ev_out_drop_down``,
``ev_out_drop_nosa``, ``ev_in_notag``, ``ev_in_badtag``, ``ev_in_nosa``,
``ev_in_nosci``, ``ev_in_overrun``. Egress frames that leave report
``ev_out_frame`` with ``ev_out_octets`` and ``ev_out_aborted``.

Key installation
----------------

The SA table owns the shadow registers. On a commit it writes the SA fields,
then passes ``{ctx, key}`` to the AES pipeline of the SA's direction
(``kx_*``) and stores ``kx_h`` for the lane's GHASH. The SA becomes valid only
after ``kx_done``.

Register bus
------------

The SPI slave crosses each complete access into the core domain and drives a
register bus there. Every block decodes its own address range.

=================== ===== ===================================================
Signal              Dir   Meaning
=================== ===== ===================================================
bus_wr              m->s  one-cycle write strobe
bus_rd              m->s  one-cycle read strobe
bus_addr[15:0]      m->s  word address
bus_wdata[31:0]     m->s
bus_rack            s->m  one-cycle acknowledge of a read, at most 4 cycles
                          after ``bus_rd``, only from the block that owns the
                          address
bus_rdata[31:0]     s->m  valid with ``bus_rack``, zero otherwise, so the
                          master can OR all blocks
=================== ===== ===================================================

A read that no block acknowledges within 8 cycles returns zero. Address
ranges: ``kd_host`` 0x0000 to 0x000F, ``kd_sa_table`` 0x0010 to 0x03FF,
``kd_stats`` 0x0400 to 0x07FF.

Core readiness
--------------

``kd_sa_table`` and ``kd_stats`` zero their RAMs after every core reset and
raise ``sweep_done`` when finished. The core is ready when both are done.
Until then the SPI slave discards writes and every port refuses frames.
