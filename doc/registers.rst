Register map
============

SPI transfer
------------

SPI mode 0 (SCK idle low, MOSI sampled on the rising edge, MISO changed on the
falling edge), most significant bit first, one transfer per CS_N low period.

========= ======================================================================
Bytes     Content
========= ======================================================================
0         command: ``0x02`` write, ``0x03`` read. MISO returns the status byte
          during this byte: bit 0 core ready, bit 1 PLL locked, bit 7 IRQ
1, 2      word address, 16 bits
3         read only: turnaround byte, MOSI ignored, MISO zero
4 on      32-bit data words, most significant byte first. The address
          increments after every word (burst)
========= ======================================================================

A write takes effect when the 32nd bit of its word has been sampled. A
transfer cut short by CS_N leaves a partial word without effect. Unknown
commands are ignored until CS_N rises. While the core is not ready (core
reset or its sweep in progress) writes are discarded and reads return zero.

Global registers
----------------

======== ============== ==== ================================================
Address  Name           Acc  Fields
======== ============== ==== ================================================
0x0000   ID             RO   ``0x4B440100`` OR variant (bit 0: 0 STD, 1 XPN)
0x0001   STATUS         RO   [0] core ready, [1] PLL locked, [9:2] RX clock
                             present for ports 0 to 7, [13:10] channel up
0x0002   CONTROL        WO   [0] write 1 for a core soft reset
0x0003   IRQ_STATUS     W1C  [3:0] TX SA changed over (per channel),
                             [7:4] TX PN passed the warning level,
                             [11:8] channel went down, [15:12] egress frame
                             dropped for lack of a usable SA
0x0004   IRQ_ENABLE     RW   same bits as IRQ_STATUS; IRQ pin is the OR of the
                             enabled status bits, active high
0x0005   PHY_RESET_N    RW   [7:0] reset pin level of ports 0 to 7; 0 after
                             a core reset
0x0006   PN_WARN_LO     RW   TX PN warning level, low word (reset 0xC0000000)
0x0007   PN_WARN_HI     RW   high word (XPN only, reset 0xFFFFFFFF)
0x0008   MDIO0_CMD      WO   client bus. [31:30] op (01 write, 10 read),
                             [29:25] PHY address, [24:20] register,
                             [15:0] write data. Writing starts the transfer
0x0009   MDIO0_STAT     RO   [31] busy, [15:0] read data
0x000A   MDIO1_CMD      WO   WAN bus, as MDIO0_CMD
0x000B   MDIO1_STAT     RO   as MDIO0_STAT
======== ============== ==== ================================================

SA shadow and commit
--------------------

The host writes an SA into the shadow registers, then issues one command.
The command is applied at the next frame boundary of the channel and
direction it names.

======== ============== ==== ================================================
Address  Name           Acc  Fields
======== ============== ==== ================================================
0x0010   SA_CMD         WO   [31:28] command, [5:4] channel, [0] SA slot.
                             Commands: 1 install TX SA, 2 install RX SA,
                             3 change over TX to the slot, 4 invalidate TX SA,
                             5 invalidate RX SA
0x0011   SA_CMD_STAT    RO   [31] busy, [2:0] result of the last command:
                             0 done, 1 refused (slot current), 2 refused
                             (frames in flight), 3 refused (target slot not
                             valid), 4 refused (core not ready)
0x0020   SH_KEY0..7     WO   0x0020 to 0x0027, key bytes from the most
                             significant word; STD uses KEY0 to KEY3
0x0028   SH_PN_LO       WO   TX: next PN to send; RX: next PN expected
0x0029   SH_PN_HI       WO   XPN only
0x002A   SH_SSCI        WO   XPN only
0x002B   SH_SALT0..2    WO   0x002B to 0x002D, XPN only, most significant first
0x002E   SH_AN          WO   [1:0] association number
======== ============== ==== ================================================

Channel registers
-----------------

Channel ``c`` at ``0x0100 + 0x40*c``.

======== ============== ==== ================================================
Offset   Name           Acc  Fields
======== ============== ==== ================================================
0x00     CH_CONTROL     RW   [0] enable, [2:1] confidentiality offset code
                             (0: 0, 1: 30, 2: 50 bytes), [3] include SCI in
                             egress SecTAG, [4] replay protection
0x01     CH_STATUS      RO   [0] up, [1] current TX slot, [3:2] TX slot valid,
                             [5:4] RX slot valid, [7:6] TX slot exhausted
0x02     TX_SCI_HI      RW   egress SCI, most significant word
0x03     TX_SCI_LO      RW
0x04     RX_SCI_HI      RW   SCI expected from the peer
0x05     RX_SCI_LO      RW
0x06     REPLAY_WINDOW  RW   replay window in PNs
0x07     MAC_HI         RW   [15:0] client port address, bytes 0 and 1
0x08     MAC_LO         RW   bytes 2 to 5
0x10     TX_PN0_LO      RO   next PN of TX slot 0; 0x11 high word
0x12     TX_PN1_LO      RO   next PN of TX slot 1; 0x13 high word
0x14     RX_PN0_LO      RO   next PN expected on RX slot 0; 0x15 high word
0x16     RX_PN1_LO      RO   next PN expected on RX slot 1; 0x17 high word
0x18     SA_AN          RO   [1:0] TX slot 0, [5:4] TX slot 1, [9:8] RX slot
                             0, [13:12] RX slot 1
======== ============== ==== ================================================

Statistics
----------

Channel ``c`` at ``0x0400 + 0x40*c``. Every counter is 64 bits, low word at the
even address. Reading the low word latches the high word, so a read of low then
high is consistent. Counters wrap and are cleared only by the core reset.

====== ========================= ================================================
Offset Name                      Counts
====== ========================= ================================================
0x00   OutPktsEncrypted          egress frames sent with a good END
0x02   OutOctetsEncrypted        their confidential octets
0x04   OutPktsAborted            egress frames sent with an aborted END
0x06   OutPktsSANotInUse         egress frames dropped, no usable SA
0x08   OutPktsChannelDown        egress frames dropped, channel disabled or down
0x0A   OutPktsPaused             PAUSE frames sent to the client
0x0C   InPktsOK                  ingress frames released
0x0E   InOctetsDecrypted         their confidential octets
0x10   InPktsLate                PN below the lowest acceptable PN
0x12   InPktsNotValid            ICV failure
0x14   InPktsNoTag               no SecTAG behind DA, SA and at most one tag
0x16   InPktsBadTag              SecTAG fields invalid
0x18   InPktsNoSA                no valid RX SA with the frame's AN
0x1A   InPktsNoSCI               SCI differs from RX_SCI
0x1C   InPktsAborted             aborted END (FCS, length, overflow, clock)
0x1E   InPktsOverrun             dropped because the hold buffer was full
====== ========================= ================================================

Port counters, port ``p`` at ``0x0600 + 0x10*p``, 32 bits each, wrapping:

====== ================= ======================================================
Offset Name              Counts
====== ================= ======================================================
0x0    RxFrames          frames published with a good END
0x1    RxFcsErrors       frames with a bad FCS
0x2    RxRunts           frames shorter than 64 bytes
0x3    RxTooLong         frames longer than the port's maximum
0x4    RxOverflow        frames cut by a full RX FIFO
0x5    RxPause           PAUSE frames received
0x6    TxFrames          frames sent
0x7    TxUnderrun        frames cut by an empty TX FIFO
0x8    TxPause           PAUSE frames sent
====== ================= ======================================================
