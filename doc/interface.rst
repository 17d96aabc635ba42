Tropea-FSYNC interface
======================

This document gives everything that is visible at the ports of ``fsync``:
the pins, the configuration packets, the registers, and the outcome
wherever two requests can meet on one address or resource. The behaviour
behind the ports is described in the specification (doc/spec.rst), whose
terms are used here.

Ports
-----

All ports are on the south edge. Directions are seen from the block.
Budgets count from the mean clock arrival at the block's registers.

=================  ===  =====  ======  =====================================================================
Port               Dir  Width  Clock   Meaning
=================  ===  =====  ======  =====================================================================
``wclk``           in   1              Line clock, 964.5 ps
``fclk``           in   1              Fabric clock, 1250 ps, asynchronous
``sclk``           in   1              Scan shift clock, 10 ns
``wrst_n``         in   1      async   wclk domain reset, active low
``frst_n``         in   1      async   fclk domain reset, active low
``rx_soft``        in   192    wclk    48 soft symbols, lane i in bits 4i+3:4i
``rx_valid``       in   1      wclk    Low marks a word time of unusable symbols
``dec_soft``       out  192    wclk    48 aligned soft symbols
``dec_valid``      out  1      wclk    Aligned word present (locked)
``dec_start``      out  1      wclk    First word of a codeword
``dec_frame``      out  1      wclk    First PSBd word of a frame
``tap_coef``       out  256    wclk    16 taps of 16 bits, tap t in bits 16t+15:16t
``tap_valid``      out  1      wclk    A new tap set is on ``tap_coef``
``tap_restored``   out  1      wclk    With ``tap_valid``, the set is a restore
``vrd_valid``      out  1      wclk    A codeword verdict
``vrd_clean``      out  1      wclk    With ``vrd_valid``, the codeword is clean
``vrd_ffe_hold``   out  1      wclk    Hold feed-forward adaptation
``vrd_locked``     out  1      wclk    Frame lock declared
``cfg_in_data``    in   32     fclk    Request stream data
``cfg_in_valid``   in   1      fclk    Request stream valid
``cfg_in_ready``   out  1      fclk    Request stream ready
``cfg_out_data``   out  32     fclk    Response stream data
``cfg_out_valid``  out  1      fclk    Response stream valid
``cfg_out_ready``  in   1      fclk    Response stream ready
``test_mode``      in   1      static  Selects ``sclk`` at both clock roots and bypasses reset synchronizers
``scan_en``        in   1      sclk    Scan shift enable
``scan_in``        in   16     sclk    Scan chain inputs
``scan_out``       out  16     sclk    Scan chain outputs
=================  ===  =====  ======  =====================================================================

That is 757 pins. Input delays are 390 ps on ``rx_*`` and 500 ps on
``cfg_*``; output delays are 430 ps on ``dec_*``, 480 ps on ``tap_*`` and
``vrd_*`` and 500 ps on ``cfg_*``. Minimum delays are 0 ps. Every input is
driven by ``BUFx2_ASAP7_75t_L`` and every output drives 5 fF.

Symbols
~~~~~~~

A soft symbol is four bits: bit 3 is the sign and bits 2:0 the magnitude
(the reliability, 0 to 7). The hard decision of a symbol is its sign bit.
Lane 0 is the earliest symbol of a word, so line bit ``48 w + i`` is lane i
of word w.

Line outputs
~~~~~~~~~~~~

``dec_soft``, ``dec_start`` and ``dec_frame`` are 0 whenever ``dec_valid``
is 0, ``vrd_clean`` is 0 whenever ``vrd_valid`` is 0, and ``tap_restored``
is 0 whenever ``tap_valid`` is 0. ``vrd_valid`` and
``tap_valid`` are one-cycle pulses. ``tap_coef`` holds the working tap set
and changes only in the cycles where ``tap_valid`` is 1, at a wclk reset and
while a release is in progress; you should load it only when ``tap_valid``
is 1. ``vrd_ffe_hold`` is 1 from the cycle after ``vrd_locked`` falls or
after an errored verdict, and 0 from the cycle after a clean verdict while
locked. After a wclk reset and across a new lock it stays 1 until a clean
verdict while locked.

Configuration packets
---------------------

Both streams transfer a 32-bit word in each fclk cycle in which valid and
ready are both 1. Valid must not depend on ready. On both streams, valid,
once 1, and the data stay until the word is taken, except in a reset. Every packet is exactly two
words, and every request gets exactly one response, in request order.

Request:

======  ============  ==========================================
Word    Bits          Field
======  ============  ==========================================
0       31            1 write, 0 read
0       30:12         Reserved, must be 0
0       11:0          Register address
1       31:0          Write data (ignored for a read)
======  ============  ==========================================

Response:

======  ============  ==========================================
Word    Bits          Field
======  ============  ==========================================
0       31:0          Read data (0 for a write and for errors)
1       31:28         Status
1       27:13         0
1       12            1 write, 0 read, as in the request
1       11:0          Register address, as in the request
======  ============  ==========================================

======  =============  ==============================================================
Status  Name           Meaning
======  =============  ==============================================================
0       OK             Done
1       BAD_ADDRESS    No register there, a write to a read-only register, or nonzero reserved bits; nothing changed
2       REFUSED        The value breaks a register's rule; nothing changed
3       ABORTED        The request was lost in a reset of the configuration path; its write may or may not have been done. Address and write bit read 0
======  =============  ==============================================================

Requests are carried out one at a time, in order. A register write takes
effect in the wclk cycle after the decoder executes it, except where a
register below says otherwise.

Registers
---------

Addresses are 32-bit word addresses. Reserved bits read 0 and are ignored on
writes. Counters are 16 bits, wrap, and are cleared by a write of any value.
A read of an address not listed returns 0 with status BAD_ADDRESS.

=======  =============  ====  ==========  =============================================================================================================================
Address  Name           Type  Reset       Fields
=======  =============  ====  ==========  =============================================================================================================================
0x000    ID             RO    0x46530002  Block identifier and version
0x001    CTRL           WO    0           [0] REHUNT: writing 1 returns the hunter to hunting at once. Reads 0
0x002    FRAME_LEN      RW    129600      [16:0] frame length L in words; takes effect at the next frame start (see below)
0x003    SYNC_CFG       RW    see below   [9:0] SYNC_THRESHOLD (32), [13:12] LOCK_COUNT (1), [18:16] LOSS_COUNT (2)
0x004    CHECK_CFG      RW    64          [11:0] CHECK_LIMIT, failing checks allowed in a clean codeword
0x005    WEAK_CFG       RW    see below   [8:0] WEAK_LEVEL (48), [24:16] WEAK_LIMIT (8)
0x006    RESTORE_CFG    RW    see below   [7:0] RUN_LENGTH (4, 0 turns run restores off), [13:8] LOOK_BACK (0), [14] LOSS_HOLD (0, see below)
0x007    TAP_CFG        RW    see below   [7:0] TAP_STEP (1), [10:8] TAP_REF (4)
0x010+j  TAP_DEFAULT    RW    0           j = 0..7: [15:0] tap 2j, [31:16] tap 2j+1 of the default set
0x018+j  TAP_CURRENT    RO                j = 0..7: the working taps, packed as TAP_DEFAULT
0x020    STATUS         RO                [0] locked, [2:1] state (0 hunt, 1 presync, 2 sync), [8:3] offset of the latest match, kept while hunting (0 after a wclk reset), [15:9] snapshot fill count, [21:16] snapshot write pointer
0x021    EVENTS         W1C   0           [0] LEN_REFUSED, [1] LOCK_LOST, [2] RESTORED; write 1 to clear a bit
0x022    CNT_CLEAN      RW    0           [15:0] clean verdicts
0x023    CNT_ERRORED    RW    0           [15:0] errored verdicts
0x024    CNT_RESTORE    RW    0           [15:0] restores
0x025    CNT_LOCK_LOSS  RW    0           [15:0] losses of lock
0x026    SUPERFRAME     RO    0           [18:0] superframe count of the latest PSBd taken while not hunting
0x400+   SNAPSHOT       RO                Entry k = address[9:4], word j = address[3:0] (0 to 8)
=======  =============  ====  ==========  =============================================================================================================================

Register rules:

- FRAME_LEN must satisfy L ≥ 364, L ≤ 131071 and ((L − 4) mod 360) = 0 or
  ≥ 56. The check takes 9 wclk cycles, and the hunter needs up to 20 more
  to work out R. A write executed at least 30 cycles before a frame start
  applies at that frame start; one executed within 9 cycles of it applies
  one frame later; in between, either can happen, so software should write
  the length well clear of a frame start. A frame start is the cycle in
  which the frame's first input word is on ``rx_soft``. A write that breaks
  this gets REFUSED, sets EVENTS.LEN_REFUSED and
  leaves the register unchanged. The minimum of 364 keeps at least one full
  codeword in every frame, which the three hold-buffer banks need (see the
  specification, section "Hold buffer").
- SYNC_CFG: LOCK_COUNT and LOSS_COUNT of 0 are REFUSED.
- The snapshot window returns, for entry k below the fill count, words j = 0
  to 7 as ``{tap 2j+1, tap 2j}`` and word 8 as
  ``{4'b0, superframe[18:0], index[8:0]}``. Entry k at or above the fill
  count reads 0 with status OK. Words j = 9 to 15 are BAD_ADDRESS.
- TAP_CURRENT during a release shows the taps after the words updated so
  far.
- RESTORE_CFG.LOSS_HOLD decides what a loss of lock does to the releases and
  the working taps. At 0 a loss of lock restores. At 1 a loss of lock, a
  REHUNT while locked included, neither cancels releases nor restores: the
  release in progress and the waiting releases complete, publish their sets
  with ``tap_valid`` (``tap_restored`` 0) and write their snapshots, and the
  working taps are kept. The loss still sets EVENTS.LOCK_LOST, counts in
  CNT_LOCK_LOSS and clears the run of errored verdicts, and run restores go
  on as RUN_LENGTH sets them. Software that writes the reserved bits as 0
  keeps the restore at every loss of lock.

Where requests meet
-------------------

=====================================================  ==========================================================================================
Case                                                    Outcome
=====================================================  ==========================================================================================
Register write during a frame                          Thresholds, limits and tap settings apply from the next cycle; FRAME_LEN applies at the next frame start
FRAME_LEN write while locked                           The current frame keeps its length; the next frame has the new one. A refused write changes nothing
Two FRAME_LEN writes before a frame start              The last one accepted applies
REHUNT while locked                                    Loss of lock at once: the codeword in progress gets an errored verdict. With LOSS_HOLD 0 a
                                                       restore follows; with LOSS_HOLD 1 none does, and the releases complete
REHUNT while hunting or in presync                     The hunt restarts from group 0; no restore
Restore during a release                               The restore wins: the release, its remaining tap updates and its snapshot write are
                                                       cancelled (a set published in the cycle after the trigger or earlier stays published and
                                                       written, and the look-back counts it)
Release waiting when a restore comes                   Cancelled too; its bank is freed
Two restore triggers                                   Two restores, in trigger order; triggers in the same cycle give one
Release under way at a loss of lock                    LOSS_HOLD 0: cancelled by the restore (a set published in the cycle after the loss or
                                                       earlier stays published and written, and the look-back counts it). LOSS_HOLD 1: completes,
                                                       publishes and writes its snapshot, and so do the waiting releases, in order
Restore under way at a loss of lock                    The restore completes. LOSS_HOLD 0: the loss is a second trigger and restores again.
                                                       LOSS_HOLD 1: the loss adds nothing
Run trigger in the cycle of a loss of lock             One restore, counted in CNT_RESTORE and published with ``tap_restored`` 1, at either
                                                       value of LOSS_HOLD. A loss one cycle earlier ends the run first, so that verdict does not
                                                       complete it
LOSS_HOLD write in the cycle of a loss of lock         The loss sees the old value; a loss in the next cycle sees the new one
Snapshot read in the cycle of a write                  Accepted a cycle later, so it reaches the macro after the write and returns the entry as
                                                       written
Snapshot read while a restore waits                    Accepted after the restore's read, except in the cycle after the trigger, when the
                                                       restore does not yet issue. That read reaches the macro one cycle before the restore's
                                                       read. Both only read, so neither result depends on the order
Snapshot read of an entry never written                Reads 0 (entries at or above the fill count)
Counter write in the cycle of an increment             The write wins; the count is 0
EVENTS write in the cycle an event sets a bit          The event wins; the bit stays 1
=====================================================  ==========================================================================================

Resets at the ports
-------------------

Each reset must be held low for at least 20 ns. Each is synchronized in its
own domain and in the other domain, and every flip-flop sees its reset
assert and release on its own clock edge, so a reset never reaches logic in
mid-cycle.

=================  ==========================================================================================================
Reset              Effect
=================  ==========================================================================================================
``wrst_n`` alone   The datapath, registers, counters, snapshot fill count and working taps return to their reset values (LOSS_HOLD to 0), and the hunter to hunting. The configuration path (both FIFOs, the request decoder and the response encoder) is cleared in both domains. The fabric side keeps its packet framing and its count of outstanding requests, and answers each request that was lost with an ABORTED response once the path is out of reset. A packet half received on ``cfg_in`` or half sent on ``cfg_out`` is completed normally after the reset.
``frst_n`` alone   The fabric side and the configuration path in both domains are cleared. Registers and the datapath keep running. Requests in flight are dropped without a response, because the fabric is reset with ``frst_n``. A register write that the decoder is executing is either done whole or not at all.
Both               Everything above.
=================  ==========================================================================================================

A reset acts after its synchronizer, so each of these holds from a few
cycles after the reset pin falls. From 5 fclk cycles after either reset
falls, ``cfg_in_ready`` and ``cfg_out_valid`` are 0, and they stay 0 until at
most 12 fclk cycles after the later of the two resets rises. From 6 wclk
cycles after ``wrst_n`` falls until it rises, ``dec_valid``, ``vrd_valid``,
``tap_valid`` and ``vrd_locked`` are 0, ``dec_soft`` and ``tap_coef`` are 0
and ``vrd_ffe_hold`` is 1. Words on ``rx_soft`` are ignored until the wclk
datapath leaves reset, at most 5 wclk cycles after ``wrst_n`` rises.

Release 1.2
-----------

This document describes release 1.3. Release 1.2 differs only in these
registers:

=============  ==============================================  ============================================
Register       Release 1.2                                     Release 1.3
=============  ==============================================  ============================================
ID             0x46530001                                      0x46530002
RESTORE_CFG    Bit 14 reserved and read as 0; every loss of    Bit 14 is LOSS_HOLD (RW, reset 0)
               lock restores
=============  ==============================================  ============================================
