Scarban-BIST interface
======================

This document gives everything that can be seen at the ports of ``scarban_bist`` and in its APB registers.
The testbench and the reference model are written from it. Where two requests can meet on one address or
resource, the outcome is stated here, or it is stated that the order is free.

Edges and cycles
----------------

Core cycles are counted in ``core_clk`` rising edges. A signal *launched at edge e* is driven by a register
that changes just after edge e, so a synchronous receiver samples the new value at edge e+1. Cycle n is the
time between edge n and edge n+1. An input *sampled at edge e* is taken into a register at edge e.

Ports
-----

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output carries 5 fF. Budgets are counted from the
mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget
     - function
   * - ``core_clk``
     - in
     - 1
     -
     -
     - core clock, 800 MHz, north edge
   * - ``core_rst_n``
     - in
     - 1
     - async
     - 1.25 ns max delay
     - core reset, active low
   * - ``apb_clk``
     - in
     - 1
     -
     -
     - APB clock, 100 MHz, asynchronous to ``core_clk``
   * - ``apb_presetn``
     - in
     - 1
     - async
     - 1.25 ns max delay
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb_clk
     - 4.5 ns in
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - apb_clk
     - 4.5 ns in
     - byte address; bits [1:0] are ignored
   * - ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``
     - in
     - 32, 4, 3
     - apb_clk
     - 4.5 ns in
     - write data, byte strobes, protection (not decoded)
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - apb_clk
     - 4.5 ns out
     - APB4 response
   * - ``sts_busy``, ``sts_done``, ``sts_fail``, ``sts_irq``
     - out
     - 1 each
     - apb_clk
     - 4.5 ns out
     - status pins for the die controller
   * - ``arr_req``
     - out
     - 1
     - core_clk
     - 500 ps out
     - array command request
   * - ``arr_op``
     - out
     - 2
     - core_clk
     - 500 ps out
     - 0 read, 1 program, 2 erase, 3 reserved
   * - ``arr_plane``, ``arr_block``, ``arr_wl``
     - out
     - 4, 12, 10
     - core_clk
     - 500 ps out
     - plane mask, block and wordline of the command
   * - ``arr_ack``, ``arr_fail``
     - in
     - 1, 4
     - core_clk
     - 500 ps in
     - command acknowledge and per-plane status fail
   * - ``pbN_rdata`` (N = 0 to 3)
     - in
     - 128
     - core_clk
     - 680 ps in
     - page-buffer read beat of plane N
   * - ``pbN_ren``
     - out
     - 1
     - core_clk
     - 625 ps out
     - page-buffer read strobe
   * - ``pbN_wdata``
     - out
     - 128
     - core_clk
     - 625 ps out
     - program beat of plane N
   * - ``pbN_wen``
     - out
     - 1
     - core_clk
     - 625 ps out
     - page-buffer write strobe
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - tester clock, 100 MHz, shift mode only
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - static
     -
     - test mode select, shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan_clk
     - 2.5 ns each way in shift
     - scan chains

In shift mode (``scan_mode`` = 1, ``scan_en`` = 1) both clock trees run on ``scan_clk`` and every timed port
has 2.5 ns each way against it. In functional mode ``scan_mode`` and ``scan_en`` are held at 0.

Page-buffer port
----------------

A lane streams one page of 1,024 beats of 128 bits. Beat b carries columns 4b to 4b+3, column 4b+i in bits
32i+31 to 32i. The port has strobes and data only, so the page buffer keeps its own beat pointer.

*Program stream.* ``pbN_wdata`` is valid with ``pbN_wen``. The page buffer stores the beat at its pointer
and advances the pointer.

*Read stream.* A strobe on ``pbN_ren`` launched at edge e asks for the beat at the pointer, which the page
buffer drives on ``pbN_rdata`` so that it is sampled at edge e+2. The pointer then advances. ``pbN_rdata``
is not sampled at any other edge.

Every stream is exactly 1,024 strobes on consecutive edges, for all planes in the plane mask together.
``pbN_ren`` and ``pbN_wen`` are never high together, and both are low in every cycle outside a stream.

*Beat pointer (die requirement).* The page buffer must return its pointer to beat 0 while ``core_rst_n``
is low, and when it completes 1,024 strobes. A core reset can cut a stream short, and only the first rule
then brings the page buffer back in step with the lane, whose beat counter is reset too. Without it, the
next stream would start at the old pointer and every failing column would be counted under the wrong
address, with no error.

Array command port
------------------

The engine raises ``arr_req`` with ``arr_op``, ``arr_plane``, ``arr_block`` and ``arr_wl``, which stay
stable while ``arr_req`` is high. The controller raises ``arr_ack`` when the operation is complete, with
``arr_fail`` valid at the same edge. The engine then drops ``arr_req``, and the controller drops
``arr_ack``. The engine raises a new request only after it has sampled ``arr_ack`` low.

``arr_ack`` and ``arr_fail`` are sampled into port registers at every edge, and the sequencer acts on the
registered values. If ``arr_ack`` is launched at edge a, the engine launches ``arr_req`` low at edge a+2.

*Withdrawn requests (die requirement).* A core reset drops ``arr_req`` while a command may still be running.
A request that falls before it has been acknowledged is withdrawn. The controller must then never
acknowledge that operation, and it acknowledges a later request only when that request's own operation is
complete. Otherwise a late acknowledge of an erase would complete the next read, and the lanes would
stream a page buffer that was never loaded.

Reset, clocks and modes
-----------------------

Both resets are asynchronous inputs, synchronized in their own domain by two flip-flops to a synchronous
reset. Each must stay low for at least four ``apb_clk`` periods (40 ns) with both clocks running. That
covers the two-stage synchronizer in each domain, the synchronizers of the request and acknowledge
between them (two ``apb_clk`` edges for the APB side to see a core reset) and the return to low of the
handshake.

.. list-table::
   :header-rows: 1

   * - reset
     - takes effect
     - while in reset
     - after release
   * - ``core_rst_n`` alone
     - from the third ``core_clk`` edge after it falls (the fourth if it falls inside the first stage's
       setup window)
     - every ``arr_`` and ``pbN_`` output is low, ``arr_ack`` is ignored, the
       sequencer is stopped, every core-side APB access ends with PSLVERR, ``sts_busy``, ``sts_done``
       and ``sts_fail`` fall, and STATUS.CORE_RESET reads 1
     - SEQ, ADDR, ARRFAIL, FAILBITS, FLAGS, USED and every POOL read 0. Core-side APB accesses end
       with PSLVERR until STATUS.CORE_RESET reads 0, which is at most 3 ``core_clk`` and 3 ``apb_clk``
       edges after the rise.
       The microcode, count and map SRAMs keep their contents, and microcode must clear the count SRAMs
       and maps.
   * - ``apb_presetn`` alone
     - from the third ``apb_clk`` edge after it falls
     - ``apb_pready``, ``apb_pslverr``, ``apb_prdata`` and ``sts_irq`` are low, so no APB transfer
       completes. A running test continues, and ``sts_busy``, ``sts_done``, ``sts_fail`` and
       STATUS.CORE_RESET keep following the core.
     - APB registers hold their reset values (CTRL = 0, IRQ pending cleared). The bridge accepts
       transfers from the fifth ``apb_clk`` edge after ``apb_presetn`` rises (the sixth if it rises
       inside the first stage's setup window), and a transfer that starts earlier waits with PREADY
       low. Results, maps and status of the core stay readable.
   * - both
     - as above, each in its own domain
     - as above
     - as above. The first core-side access after both have ended completes normally once
       STATUS.CORE_RESET reads 0.

The resets are synchronous, so while ``scan_en`` is high their flip-flops shift like every other and a
reset has no effect until shift ends. A scan load can leave any value in any register, so a reset of both
domains at the minimum length must follow, with ``scan_mode`` and ``scan_en`` low, before functional use.
A scan load or capture can write the microcode, count and map SRAMs, so microcode is loaded after the last
scan pattern and the reset that follows it.
``scan_mode`` high with ``scan_en`` low is not an operating mode of the block.

Scan capture (die requirement)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Shift uses ``scan_clk`` on both trees. Capture uses the functional clocks. The die's clock control must
hold ``core_clk``, ``apb_clk`` and ``scan_clk`` low while ``scan_mode`` and ``scan_en`` change, then pulse
one domain's functional clock a counted number of times with the other clocks held low, and hold them low
again before shift resumes. Capture with ``scan_mode`` high and both trees on ``scan_clk`` would time paths
between the core and APB trees that functional timing never checks, and switching the clock muxes with
``core_clk`` running can cut a pulse short.

APB transfers
-------------

The bridge is an APB4 completer. A transfer to an APB-side register completes in its first access cycle,
with no wait state. A transfer to the core side raises a four-phase request to the core and completes when
the acknowledge has crossed back, with PREADY low until then (typically 5 to 8 ``apb_clk`` cycles, longer
while a map read waits). Address, write data, write flag and strobes are held stable while the request is
high, and the core's read data and error flag are held while its acknowledge is high.

Each side waits for the other's level to return low before starting again. While a core-side access
waits for its resource (a map read behind pending map writes, or a lane clear), the core watches the
request. If the request falls before the core acknowledges, the core cancels the access without performing
it and returns to idle. So an APB reset during a waiting access leaves neither a stale acknowledge nor a
late side effect. An access that the core has already performed when the APB reset arrives stays performed.

PSLVERR is returned, and nothing changes, in these cases:

.. list-table::
   :header-rows: 1

   * - case
     - addresses
   * - address not in the map below, answered by the bridge in the first access cycle
     - 0x01C to 0x3FC, 0xC0C + 0x80N to 0xC3C + 0x80N, 0xE00 and above
   * - write to a read-only register or to a map
     - REV (whatever PSTRB), SEQ, ADDR, ARRFAIL, maps, results (a STATUS write only clears IRQ, and its
       other bits are ignored)
   * - microcode read or write while the sequencer runs
     - 0x400 to 0x7FC
   * - microcode write with PSTRB other than 4'b1111
     - 0x400 to 0x7FC
   * - START write while the sequencer runs
     - 0x008
   * - any core-side access while the core is in reset, or before STATUS.CORE_RESET reads 0 after it
       (except a write that the core has already performed, *Handshake during a reset*)
     - 0x008 to 0x014, 0x400 and above

Register map
------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - side
     - bits
   * - 0x000
     - CTRL
     - RW
     - APB
     - [0] IRQ_EN. Byte lane 0 is written when PSTRB[0] is set.
   * - 0x004
     - STATUS
     - R, W1C
     - APB
     - [0] BUSY, [1] DONE, [2] FAIL, [3] IRQ (write 1 with PSTRB[0] to clear), [4] CORE_RESET
   * - 0x008
     - START
     - W
     - core
     - [7:0] start address. Starts the sequencer there, whatever PSTRB. Reads return 0 without an error.
   * - 0x00C
     - SEQ
     - R
     - core
     - [7:0] PC (after STOP, the address of the STOP), [8] RUNNING, [9] STOP_FAIL, [31:16] LOOP0
   * - 0x010
     - ADDR
     - R
     - core
     - [11:0] block, [21:12] wordline, [25:22] plane mask
   * - 0x014
     - ARRFAIL
     - R
     - core
     - [3:0] ``arr_fail`` of the last acknowledged command, all four bits as sampled, [4] set when any
       acknowledged command since START had a bit of ``arr_fail`` set. START clears both fields.
   * - 0x018
     - REV
     - R
     - APB
     - [7:0] minor and [15:8] major release number. Release 1.3 reads 0x0000_0103.
   * - 0x400 + 4i
     - UCODE[i]
     - RW
     - core
     - microcode word i, i = 0 to 255
   * - 0x800 + 0x100N + 4k
     - MAP[N][k]
     - R
     - core
     - repair-map entry k of plane N, k = 0 to 63
   * - 0xC00 + 0x80N
     - FAILBITS[N]
     - R
     - core
     - [17:0] failing bits of plane N's last read page (0 to 131,072)
   * - 0xC04 + 0x80N
     - FLAGS[N]
     - R
     - core
     - [0] UNREP_PAGE, [1] NEWREP_PAGE, [2] UNREP_TEST, [3] FULL_DOMAIN
   * - 0xC08 + 0x80N
     - USED[N]
     - R
     - core
     - [6:0] spares granted in plane N since its last map clear
   * - 0xC40 + 0x80N + 4d
     - POOL[N][d]
     - R
     - core
     - [3:0] spares granted in domain d of plane N, d < D; reads 0 for d >= D

All other addresses return PSLVERR. Unused bits read 0.

STATUS.BUSY, DONE and FAIL, and the pins ``sts_busy``, ``sts_done`` and ``sts_fail``, are the core's
status synchronized into the APB domain, each by its own two-stage synchronizer. START sets BUSY and clears
DONE and FAIL. STOP clears BUSY and sets DONE, and sets FAIL for STOP with its fail bit. The pins can differ
from one another for one ``apb_clk`` cycle, so FAIL is read one cycle after DONE rises. Each pin follows
the core's status within three ``apb_clk`` periods. IRQ is set when a test ends, within four
``apb_clk`` periods of the STOP (the core toggles a flag at every STOP, which crosses by its own
synchronizer), and ``sts_irq`` = IRQ and CTRL.IRQ_EN. An IRQ that is set and cleared in the same cycle
stays set. A core reset clears the core's status, so the pins fall, and it can lose the IRQ of a test
that ended in the last few cycles before it. An APB reset clears IRQ. A test whose BUSY falls before
the third ``apb_clk`` edge after ``apb_presetn`` rises (the fourth if it rises inside the first
stage's setup window) raises no IRQ, and one that ends later raises it.

A START write is acknowledged only after the core has set BUSY, so once the write completes, STATUS.BUSY
reads 1 unless the test has ended by then (STATUS.DONE = 1).

REV is answered by the bridge, as CTRL and STATUS are, so it reads without the handshake and also while
the core is in reset. Each of its bits is driven by a tie cell with a tie cell of the other value placed
beside it, so a revision that changes only the metal layers sets REV to its own number, as release 1.3
does.

Shared resources
~~~~~~~~~~~~~~~~

*Microcode SRAM.* The sequencer executes straight from the SRAM's output, so while it runs, APB owns no
cycle of the SRAM and every microcode access ends with PSLVERR. While it is stopped, APB owns the SRAM.
Requests never meet.

*Map SRAM of each lane.* The allocator writes one queued entry per cycle while its queue is not empty, and
a clear writes every entry. An APB map read waits for a cycle in which the lane has no pending map write
and no clear (of counts or maps) in progress, and returns every entry written before it. A queue holds at most 64 entries per
clear, so the wait is bounded.

*Four grants in one domain in one cycle.* A beat's four columns lie in one domain. They are granted in
column order, lowest first, while spares remain. The first takes map address dS + POOL[d], the next
dS + POOL[d] + 1 and so on.

*Results, pools and flags.* An APB read returns the register's value in some cycle during the access, so
a read during a page returns a value of that page in progress. The order against the lane is free.
FLAGS.FULL_DOMAIN is derived from the pools of the same cycle. Pools only rise between map clears, so
once FLAGS[N] has read FULL_DOMAIN = 1, a later read of POOL[N][d] returns S for some d unless a map clear
of the plane or a core reset came between.

*Command port during a core reset.* ``arr_req`` falls from the third edge, and any acknowledge is ignored
until the sequencer raises a new request. The controller's rule above keeps an old acknowledge away.

*Handshake during a reset.* A core reset ends a waiting core-side access with PSLVERR. A write that the
core performed before the reset took effect stays performed. An APB reset drops the request, and the
core cancels or completes the access as stated above.

Microcode
---------

The sequencer runs one instruction a cycle from the SRAM's output and stalls only where stated below.
Its state is PC (8 bits, advancing modulo 256, so 255 is followed by 0), BLOCK (12), WL (10), PMASK
(4), LIMIT (18), two loop counters LOOP0 and LOOP1 (16 bits each) and the page settings of the last
PAGE. All are zero after reset and after START, except PC, which takes the start address.

.. list-table::
   :header-rows: 1

   * - [31:28]
     - name
     - fields
     - action
   * - 0x0
     - NOP
     -
     - none
   * - 0x1
     - SET
     - [27:26] target, [17:0] value
     - target 0 BLOCK = value[11:0], 1 WL = value[9:0], 2 PMASK = value[3:0], 3 LIMIT = value[17:0]
   * - 0x2
     - STEP
     - [27:26] target, [11:0] increment
     - target 0 BLOCK += increment, 1 WL += increment[9:0], modulo the field's width; 2 and 3 do nothing
   * - 0x3
     - LOOP
     - [27] counter, [15:0] count
     - LOOPc = count
   * - 0x4
     - DJNZ
     - [27] counter, [7:0] target
     - LOOPc = LOOPc - 1 (modulo 2^16). If the new value is not 0, jump to target.
   * - 0x5
     - PAGE
     - [27] read, [26:24] threshold, [23:20] pattern, [15:0] seed
     - stream one page on every plane in PMASK: program (read = 0) or read-back and compare (read = 1)
   * - 0x6
     - CMD
     - [1:0] op
     - issue ``arr_op`` = op for PMASK, BLOCK and WL, and wait for the acknowledge
   * - 0x7
     - WAIT
     -
     - wait until the results of every plane in PMASK are final
   * - 0x8
     - BR
     - [27] negate, [26:24] condition, [7:0] target
     - jump to target if the condition (inverted when negate is set) holds
   * - 0x9
     - CLR
     - [0] counts, [1] maps
     - wait as WAIT, then clear the count SRAMs and/or the maps and pools of every plane in PMASK
   * - 0xF
     - STOP
     - [0] fail
     - stop the sequencer with pass (0) or fail (1)

Bits outside an instruction's fields are ignored. Opcodes 0xA to 0xE execute as NOP. Branch conditions,
over the planes in PMASK at the branch:

.. list-table::
   :header-rows: 1

   * - condition
     - holds when
   * - 0
     - always
   * - 1
     - some plane's last read page had an unrepairable column (FLAGS.UNREP_PAGE)
   * - 2
     - some plane's last read page was granted a spare (FLAGS.NEWREP_PAGE)
   * - 3
     - some plane's FAILBITS is greater than LIMIT
   * - 4
     - ``arr_fail`` of the last acknowledged command has a bit set for a plane in PMASK
   * - 5
     - some plane has a domain with no spare left (FLAGS.FULL_DOMAIN)
   * - 6 and 7
     - reserved (never holds in releases 1.0 to 1.3)

Every condition reads its inputs in the cycle of the branch, page in progress or not, so conditions 1 to
3 see a read page's final results only after WAIT. Once a domain is full (condition 5), every further due
column in it is unrepairable, so a test can stop early or raise its threshold. For example, after a read
page on all four planes:

.. code-block:: text

   0x20  0x70000000  WAIT          results of every plane in PMASK final
   0x21  0x85000040  BR 5, 0x40    some plane in PMASK has a full domain

With negate set (0x8D000040) the jump is taken when no plane in PMASK has a full domain.

Releases
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - release
     - adds
     - read of 0x018
   * - 1.0
     -
     - PSLVERR
   * - 1.1
     - FLAGS[3] FULL_DOMAIN and branch condition 5
     - PSLVERR
   * - 1.2
     - REV
     - 0x0000_0102
   * - 1.3
     - ``sts_busy``, ``sts_done`` and ``sts_fail`` hold through an APB reset alone, where releases 1.0
       to 1.2 drop them for about five ``apb_clk`` cycles
     - 0x0000_0103

In release 1.0 condition 5 never holds and FLAGS[3] reads 0. Releases 1.0 and 1.1 do not decode 0x018,
and no register tells those two apart. Firmware identifies the release by reading REV. PSLVERR means
release 1.0 or 1.1, and any other answer is the release number.

Microcode that uses condition 5 needs release 1.1 or later. Firmware can confirm that only from REV
(0x0102 or above) or from the die's own record. Conditions 6 and 7 are reserved, and microcode must not
use them as "never" or, negated, as "always".

Instruction timing
~~~~~~~~~~~~~~~~~~

Let an instruction be on the SRAM output in cycle n. PC advances at edge n+1 and the next instruction is
on the output in cycle n+1, except:

.. list-table::
   :header-rows: 1

   * - instruction
     - timing
   * - CMD
     - If the registered ``arr_ack`` is low in cycle n, ``arr_req`` is launched at edge n+1, otherwise the
       check repeats in the next cycle. With ``arr_ack`` launched at edge a, ``arr_req`` falls at edge
       a+2 and the next instruction is on the output in cycle a+2.
   * - PAGE
     - With PMASK not 0, strobes are launched at edges n+2 to n+1025 on every plane in PMASK, and the next
       instruction is on the output in cycle n+1026. With PMASK = 0 it takes one cycle.
   * - WAIT
     - The next instruction is in cycle m+1, where m >= n is the first cycle in which the results of every
       plane in PMASK are final.
   * - CLR
     - As WAIT up to cycle m. The clear then occupies edges m+2 to m+257 (counts) and m+2 to m+65 (maps),
       and the next instruction is in cycle m+258 with the count bit set, m+66 with only the map bit, or
       m+1 with neither. With PMASK = 0 no lane is cleared, and the timing is the same.
   * - STOP
     - BUSY falls at edge n+1. The sequencer executes nothing more until the next START.

After START, the first instruction is on the output in the cycle after the core sets BUSY. The absolute
edge is not visible at the ports, so the bench aligns its model on the first strobe or request.

Page results
~~~~~~~~~~~~

Let the last beat of a read page be sampled at edge s (its strobe was launched at edge s-2). Its compare
is registered at s+1, its allocate at s+2, and the popcount makes its final add at s+4. A map entry queued
at edge e is written at edge e+1 at the earliest, one entry per edge in queue order. The plane's results
are final on edge F = max(s+5, W+1), where W is the edge of its last map write for that page (no W without
grants). WAIT sees them final in cycle F.

A CMD right after a WAIT on such a page therefore launches ``arr_req`` at edge F+2 (if ``arr_ack`` is low).
The bench measures ``map_latency`` as the edge of that ``arr_req`` minus 3 minus s, which is W - s where
the last map write is the latest event, and at most 4 otherwise. With eight repair domains, a page whose
last domain grants all eight spares in its last two beats gives W = s+9 and ``map_latency`` = 9.

Program pages change no results, and WAIT after one completes at once.

Microcode waits between two read pages of one plane. A PAGE that follows a read page without a WAIT
starts before that page's results are final: the earlier page's last beats are still counted and
allocated, and their map entries written, but its FAILBITS, UNREP_PAGE and NEWREP_PAGE are lost and do not
enter the new page's.

Page data
---------

The pattern generator makes beat b of a page from the pattern code of PAGE, its seed, BLOCK, WL and the
plane number N, in the same way for the program stream and for the expected data of a read page. Column
c = 4b + i is the 32-bit word i of the beat.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - beat b
   * - 0
     - solid 0
     - all zeros
   * - 1
     - solid 1
     - all ones
   * - 2
     - checker
     - 128'h5555... when b[0] = WL[0], else 128'hAAAA...
   * - 3
     - checker inverse
     - the inverse of code 2
   * - 4
     - column stripe
     - word i is all ones for odd i and all zeros for even i
   * - 5
     - address
     - word i = {c[11:0], c[11:0] ^ BLOCK, WL[7:0]}
   * - 6
     - random
     - the state {s3, s2, s1, s0} after b steps of the generator below
   * - 7 to 15
     - solid 0
     - all zeros

The random generator starts from s0 = {seed, 4'b0, BLOCK}, s1 = {WL, 20'b0, N[1:0]}, s2 = 32'h6A09E667
and s3 = 32'hBB67AE85. One step is t = s0 ^ (s0 << 11), then s0 = s1, s1 = s2, s2 = s3, and
s3 = s3 ^ (s3 >> 19) ^ t ^ (t >> 8), all shifts logical on 32 bits.

Counting and repair
-------------------

Count SRAM word w holds columns 16w to 16w+15, column 16w+j in bits 4j+3 to 4j as {repaired, count[2:0]}.
With REPAIR_DOMAINS = D, domain d holds columns 4096d/D to 4096(d+1)/D-1 and owns S = 64/D spares at map
addresses dS to dS+S-1.

For every column of a read page:

- the column fails when any of its 32 bits differs from the expected data;
- a failing column's count increases by one, saturating at 7, whether it is repaired or not;
- a failing column that is not repaired and whose new count is at least the threshold (threshold 0 acts
  as 1) is due;
- a due column is granted the next spare of its domain if one is left. It is marked repaired, its map
  entry is queued, and the page's NEWREP_PAGE is set;
- a due column with no spare left sets UNREP_PAGE and UNREP_TEST and stays unrepaired, so it is due
  again on the next failing page.

FAILBITS counts the page's differing bits. UNREP_PAGE, NEWREP_PAGE and FAILBITS are cleared when a read
page starts. A map clear writes 0 to all 64 entries, clears USED, every POOL and UNREP_TEST. A count
clear writes 0 to all 256 words. Neither SRAM has a reset, so microcode clears both before a test.

FULL_DOMAIN of plane N is 1 while some domain d < D has POOL[N][d] = S (8 at D = 8), that is, while
one of its domains has granted its last spare. It rises on the edge that writes that pool, the allocate
edge s+2 of the beat sampled at edge s, also when that beat's four grants fill the domain together. It
falls with the pools, at edge m+2 of a CLR with the map bit (the first clear edge) or at a core reset, and
is 0 after reset.

.. list-table:: Map entry
   :header-rows: 1

   * - bits
     - field
   * - [27]
     - valid, 1 in every written entry
   * - [26:24]
     - the column's count when it was granted
   * - [23:12]
     - BLOCK of the page
   * - [11:0]
     - column
