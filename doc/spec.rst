.. ============================================================================
.. spec.rst: Izumo-HMB design specification
.. ============================================================================

=================================
Izumo-HMB Height-Map Binner
=================================

Izumo-HMB bins a lidar return stream into a polar height grid of 128 sectors
by 64 rings. At each frame end it classifies every cell as empty, ground or
obstacle and streams the grid out. It is built in IHP SG13G2 at 120 MHz as a
top level (``hmb_top``) that holds the front end, the packer and the control
port, and one hardened partition (``hmb_part``) that is placed four times, one
per azimuth quadrant. Ports and registers are specified in the interface
document (Izumo-HMB Interface Specification).

1. Function
===========

1.1 Data flow
-------------

A return is accepted on ``s_axis_ret``. The front end maps it to a sector and
a ring, computes its radial offset and the product of offset and height, and
sends it over a credit link to partition ``u_part<q>``, where ``q`` is the
quadrant. The partition merges it into a window of in-flight cell updates and
performs a read-modify-write into one of four 512 x 64 single-port banks.

The return with ``tlast`` ends the frame. It is binned like any other return,
and one cycle later the front end sends a frame-end token down all four links.
When the token enters a partition's window, that partition drains its 2,048
cells ring by ring outward, fits a ground line per sector, classifies and
clears each cell, and sends one 32-bit cell result to the top. The top packs
result ``k`` of quadrants 3, 2, 1 and 0 into beat ``k`` of ``m_axis_grid``.

Returns are refused (``s_axis_ret_tready`` low) from the accepted ``tlast``
until the last grid beat has been accepted, because the 16 banks of 512 words
hold exactly one grid. ``s_axis_ret_tready`` rises at the first edge after
the edge that accepts the last grid beat.

1.2 Mapping
-----------

The return word carries azimuth ``a[11:0]``, range ``R[13:0]`` (unsigned),
height ``z[9:0]`` (two's complement, -512 to 511) and 12 bits of sensor tags,
which the binner ignores.

The following table gives the cell coordinates.

============  =====================  ==========================================
Quantity      Width                  Definition
============  =====================  ==========================================
sector        7 bits                 ``a[11:5]``
quadrant q    2 bits                 ``a[11:10]``
sector s      5 bits                 ``a[9:5]``, the sector within the quadrant
ring r        6 bits                 number of entries ``i`` in 1 to 63 with
                                     ``R >= B[i]``
cell          11 bits                ``{r[5:0], s[4:0]}``
bank          2 bits                 ``(s + r) mod 4``
word          9 bits                 ``{r[5:0], s[4:2]}``
============  =====================  ==========================================

``B[0]`` to ``B[63]`` is the programmable ring table (14 bits each). Entry
``B[i]`` is the lower edge of ring ``i``, and the upper edge of ring 63 is
16,384. The table should be nondecreasing. The ring is defined by the count
above for any table, so the mapping stays deterministic when it is not.

Each ring has a width, a centre and a shift, all derived from the table:

* ``w = B[i+1] - B[i]`` (``B[64]`` = 16,384), taken as 1 when it is less
  than 1,
* ``r_c = B[i] + floor(w / 2)``,
* ``k = max(0, L(w - 1) - 4)``, where ``L(x)`` is the number of bits of
  ``x`` (``L(0)`` = 0), so ``k`` runs from 0 to 10.

The radial offset is ``dr = clamp(floor((R - r_c) / 2^k), -8, 7)``, a 4-bit
signed value in steps of ``2^k`` range units. A return below ``B[0]`` falls
in ring 0 with its offset clamped. The link carries the product
``rz = dr * z`` (14 bits, two's complement, -4,088 to 4,096).

The reset table has 64 rings of 256 units (``B[i] = 256 i``), so
``r_c = 256 i + 128`` and ``k = 4``.

1.3 Cell word
-------------

Each bank word holds one cell. The fields are given in the following table.

========  =======  ===================  =====================================
Bits      Field    Type                 Meaning
========  =======  ===================  =====================================
6:0       cnt      unsigned, 0 to 127   returns taken into the moments
16:7      zmin     signed 10 bits       lowest height of every return
26:17     zmax     signed 10 bits       highest height of every return
43:27     sz       signed 17 bits       sum of ``z``
63:44     srz      signed 20 bits       sum of ``dr * z``
========  =======  ===================  =====================================

A cleared word is all zeros, and a cell with ``cnt`` = 0 has received no
return. ``cnt``, ``sz`` and ``srz`` hold exactly the first
``min(N, 127)`` returns of the frame in arrival order, where ``N`` is the
number of returns that the cell received. ``zmin`` and ``zmax`` take every
return. The extremes of the moments are 127 x (-512) = -65,024 for ``sz``
and 127 x 4,096 = 520,192 for ``srz``, so neither field can overflow.

1.4 Merge window
----------------

The window holds ``WINDOW_DEPTH`` entries (8, derived in section 8; 8 to 16
are supported). An entry holds one cell's batch of up to four returns:

* the cell and its bank,
* the batch size ``n`` (1 to 4),
* prefix sums ``PZ[j]`` and ``PRZ[j]``, ``j`` = 1 to ``n``, of ``z`` and
  ``rz`` over the first ``j`` returns of the batch (12 and 16 bits signed),
* the batch minimum and maximum of ``z``,
* its state: waiting for its read, read issued, write data loaded.

A return at the window stage is handled as follows, in one cycle:

1. It merges into an entry of the same cell whose batch holds fewer than
   four returns, provided that the entry's read has not been loaded or was
   loaded at most two edges earlier (match at ``e + 2`` or before, section
   1.5). At ``e + 3`` the same edge loads the write data, so the entry is
   closed from that edge on.
2. Otherwise, if an entry of the same cell is still waiting for its read
   (a full batch), the return waits at the head of the input FIFO.
3. Otherwise it allocates a free entry. A new entry of a cell that already
   has an older entry loads its read no earlier than the edge after the
   older entry loads its write, so the SRAM samples the write first. With
   no free entry, the return waits. An entry freed by a write can be
   allocated from the next edge.

Each bank loads its reads from the waiting entries that are allowed to read,
oldest first, so an entry held by rule 3 never blocks another cell. The one
exception is the entry that holds the return under rule 2. When the return
is not taken at edge ``t`` because of rule 2, that entry goes ahead of every
other entry of its bank for the reads loaded from edge ``t + 1``. A bank
loads at most three writes in a row, so the entry loads its read by edge
``t + 4`` and the return then allocates by rule 3, whatever ``WINDOW_DEPTH``
is. The token needs no entry. It enters the window as soon as it heads the
FIFO, and a read may still load at the token's own edge.

So a cell has at most one entry that has not issued its read. The order of
entries of one cell is their allocation order.

The write stage merges a batch into the stored word ``(c, mn, mx, sz, srz)``:

* ``m = min(n, 127 - c)``, ``c' = c + m``,
  ``sz' = sz + PZ[m]``, ``srz' = srz + PRZ[m]`` (``PZ[0] = PRZ[0] = 0``),
* ``mn' = bmin`` and ``mx' = bmax`` when ``c`` = 0, else
  ``mn' = min(mn, bmin)`` and ``mx' = max(mx, bmax)``.

Because a batch is never split and the prefix that fits is added, the result
equals a return-by-return merge in arrival order, whatever the batching and
bank contention.

1.5 Bank access
---------------

Each bank has one port, and each access occupies its address register for one
cycle. An entry whose read is loaded into the address register at edge ``e``
has its read data captured at ``e + 2``, its write data loaded at ``e + 3``
and its write sampled by the SRAM at ``e + 4``. The write loads the address
register at ``e + 3`` and takes precedence over any read. Each bank serves its
waiting entries in the order of section 1.4. A hit costs no access, so four
banks sustain one return per cycle while returns spread over the banks as a
firing's do.

1.6 Drain
---------

Let the token enter the window at edge ``T``. From ``T + 1`` no entry issues a
read, and the entries whose reads were issued finish their writes by
``T + 4``. The drain loads its first read at ``T + 4``. It reads cell ``i``
(ring ``i / 32``, sector ``i mod 32``, ``i`` = 0 to 2,047) in the next cycle
in which it holds a drain credit, and writes zero to the same word one cycle
after the read. Consecutive cells lie in different banks, also across a ring
boundary, so a read and a clear never meet in one bank.

The drain reads each cell through the window. An entry of that cell that has
not issued its read (at most one, section 1.4) is merged into the captured
word by the write-stage rule and retired without a write. The merged word
goes to the fit and classification pipeline.

1.7 Ground fit and classification
---------------------------------

Cells reach the fit in drain order, so a sector's cell of ring ``r`` follows
its cell of ring ``r - 1`` by 32 cells. Every sector has a fit state, cleared
at the start of each drain. The following table gives its fields.

=====  =======================  ==========================================
Field  Type                     Meaning
=====  =======================  ==========================================
n      unsigned 7 bits          ground cells so far
S1     unsigned 15 bits         sum of ``rho``
S2     unsigned 24 bits         sum of ``rho^2``
Sz     signed 16 bits           sum of ``zbar``
Srz    signed 25 bits           sum of ``rho * zbar``
=====  =======================  ==========================================

Each ground cell adds one point ``(rho, zbar)``, weighted once. The cell's
own radius is taken from its moments, so that ``Sz`` and ``Srz`` use the same
radius as ``S1`` and ``S2``.

For a cell with ``c`` > 0, centre ``r_c`` and shift ``k``:

* ``zbar = sign(sz) floor(|sz| / c)`` (truncated towards zero, -512 to 511),
* ``q = 0`` when ``sz`` = 0, else ``m = min(floor(|srz| / |sz|), 8)``,
  ``q = -m`` when ``srz`` and ``sz`` differ in sign, else ``m``, and
  ``q`` is clamped to -8 to 7,
* ``rcell = clamp(r_c + q 2^k, 0, 16383)``,
* ``rho = floor(rcell / 32)`` (0 to 511).

With ``D = n S2 - S1^2`` and ``Nb = n Srz - S1 Sz``, the least-squares line
through the sector's points predicts ``(Sz D + Nb (n rho - S1)) / (n D)`` at
``rho``. The cell is an obstacle when ``zmax - zmin > T_step``, or when
``zmax`` lies more than ``T_obs`` above the prediction:

* ``n`` = 0: ``zmax - G > T_obs``,
* ``n`` > 0, ``D`` = 0: ``(zmax - T_obs) n > Sz``,
* ``D`` > 0: ``(zmax - T_obs) n D > Sz D + Nb (n rho - S1)``.

The comparisons are exact in integers (51 bits suffice). Otherwise the cell is
ground, and its point is added to its sector's state. A cell with ``c`` = 0
is empty and leaves the state unchanged. ``T_obs``, ``T_step`` (unsigned) and
``G`` (signed) are the registers OBSTACLE, STEP and GROUND.

The fit update loop (state read, classify, sum update, state write) closes
within 32 cells. The result of cell ``(r, s)`` is given in the following
table.

======  =======  ==============================================
Bits    Field    Value
======  =======  ==============================================
1:0     class    0 empty, 1 ground, 2 obstacle
8:2     cnt      ``c``
18:9    zbar     mean height (0 when empty)
28:19   zmax     highest height (0 when empty)
31:29   --       zero
======  =======  ==============================================

1.8 Packing
-----------

Beat ``k`` of ``m_axis_grid`` holds cell ``k`` of quadrant ``q`` in bits
``32 q + 31`` to ``32 q``. The grid has 2,048 beats, and ``tlast`` is set on
the last.

2. Pipeline and Latency
=======================

Edge ``n`` is the ``n``th rising edge of ``clk_core`` after the edge at which
the return is accepted. The following table gives the stages without
contention.

=====  ==============================================================  =====
Edge   Stage                                                           Level
=====  ==============================================================  =====
0      input register slice (``tready`` registered)                    top
1      ring compare, 63 boundaries against the range                   top
2      ring encode (count of boundaries passed)                        top
3      centre and shift select, offset ``R - r_c``                     top
4      ``dr`` clamp, ``dr * z``, credit check, link register           top
5      partition input register and credit FIFO (bypassed when empty)  part
6      window match and merge, or allocate                             part
7      bank address and control registers                              part
8      SRAM samples the read                                           part
9      read data captured beside the SRAM pins                         part
10     merged word in the write-data registers                         part
11     SRAM samples the write                                          part
=====  ==============================================================  =====

A return therefore reaches its SRAM write at edge 11, the limit that the
requirements allow. The centre select has a stage of its own because the
63-entry table sits across the spine from the compare logic.

The link credits cover the six-entry FIFO at the partition input, not the
window. A credit is taken at edge 4 and returned when its transfer leaves the
FIFO, so the credit loop does not depend on ``WINDOW_DEPTH``. A full window
stalls the FIFO, and a full FIFO stops the front end.

The drain is timed from the accepted input ``tlast`` (edge 0) to the accepted
output ``tlast`` with ``m_axis_grid_tready`` high. Without contention the
token follows the ``tlast`` return by one cycle and enters the window at
edge 7, and the drain loads its first read at edge 11 and its last at edge
2,058. The following table gives the stages of that last cell.

==============  ===============================================  =====
Edge            Stage                                            Level
==============  ===============================================  =====
2,058           read in the bank address register                part
2,059           SRAM samples the read, clear in the address      part
                register
2,060           read data captured, window lookup registered     part
2,061           captured word and waiting batch registered       part
2,062           merged word in the fit input register            part
2,063 to 2,072  fit and classification, ten stages               part
2,073           partition output register                        part
2,074           top input register                               top
2,075           packer head register                             top
2,076           output slice, last beat presented                top
==============  ===============================================  =====

The sink takes the last beat at edge 2,077, 2,070 edges after the token
entered the window. A token held behind other returns delays the drain by as
many cycles as it is held, so the budget of 2,100 cycles leaves 23 cycles for
that hold.

Only the returns ahead of the token can hold it. When the ``tlast`` return is
accepted, at most ten returns are ahead of it on the way to one partition,
four in the front end and six on that partition's link credits. While the
window is full of one bank's entries, returns that miss are taken at that
bank's rate of three every six cycles (three reads, then their writes). A
return refused under rule 2 of section 1.4 waits at most four edges for its
entry's read and is then taken as a miss. Neither figure depends on
``WINDOW_DEPTH``. The longest hold is 15 cycles, when misses in one bank are
followed by five returns to one more cell of that bank, the fifth with
``tlast``. The drain therefore takes at most 2,092 cycles at every depth from
8 to 16.

3. Memories
===========

Each partition has four banks of ``RM_IHPSG13_1P_512x64_c2_bm_bist``, behind
the wrapper ``hmb_sram_bank``. Bank ``b`` holds the cells with
``(s + r) mod 4 = b``. The SRAM keeps its read data on ``A_DOUT`` until the
next read, and its clock-to-output is 6.4 to 6.6 ns at the slow corner. Read
data are therefore captured in plain registers beside the pins, with no logic
in front. ``A_DLY`` is tied to 1 and every bit of ``A_BM`` is set. At idle
``A_MEN``, ``A_REN``, ``A_WEN`` and the BIST enables are low. While
``test_mode`` is high (shift and capture modes) the memory enables are forced
low.

4. Clocks, Resets and Modes
===========================

4.1 Clocks
----------

``clk_core`` (8.333 ns) and ``clk_ctrl`` (16.666 ns) come from one source
with coincident rising edges, so paths between them are timed as synchronous
and no crossing needs a synchronizer. Both run at 50 ns in shift mode. The
AXI4-Lite slave is clocked by ``clk_ctrl``. The register file is clocked by
``clk_core`` and reset by the core reset, because the core reads it every
cycle. The slave holds each write or read as a request until the register
file raises its acknowledge, so the register file takes every access at one
``clk_core`` edge, and the response follows the access's effect.

The four partition root gates take ``clk_core`` from a buffered trunk of
their own, which leaves the top's tree, and each gate drives its partition's
clock pin through a buffer. The top's registers are therefore balanced among
themselves and are not held back to the partitions' internal latency. The
paths between the top and the partitions are timed with that skew, which
section 4.4 budgets.

4.2 Modes
---------

The following table gives the modes.

=======  =============  ===========  ==========================================
Mode     ``test_mode``  ``scan_en``  Behaviour
=======  =============  ===========  ==========================================
func     0              0            normal operation
shift    1              1            scan chains shift, every clock gate is
                                     transparent, resets come from the pins
capture  1              0            the logic runs as in func, resets come
                                     from the pins, and the SRAM enables are
                                     held low, so the banks keep their
                                     contents and BIST sets every fail bit
=======  =============  ===========  ==========================================

4.3 Resets
----------

``rst_core_n`` and ``rst_ctrl_n`` are sampled by two-flop synchronizers at
the top, so each reset takes effect at the edge of its own clock after the
first edge that samples the pin low, and ends at the edge after the first
edge that samples it high. No
register changes between clock edges because of a reset, so a register that
the other domain samples changes only at its own clock's edges. The synchronized core reset is re-timed for each
partition by two flops at the top, placed beside that partition's ports, and
by two more inside the partition, so all four partitions leave reset in the
same cycle. While ``test_mode`` is high (shift and capture modes) the raw
reset pins are selected. Both clocks must run while a reset is asserted.

``m_axis_grid_tvalid``, ``s_axil_bvalid`` and ``s_axil_rvalid`` also fall as
soon as the pin of their domain falls, as AXI asks of a valid during reset.
Each port is gated by a synchronizer of its own that asserts at once and
releases with the sampled reset, and that drives nothing else. Every other
output changes only at its clock's edges.

A core reset alone returns every core register to its default, clears the
pipelines and then sweeps zeros through all 16 banks (512 cycles).
``s_axis_ret_tready`` falls at the edge at which the reset takes effect and,
like ``m_axis_grid_tvalid``, stays low until the sweep ends. The AXI4-Lite
slave is not reset. It lowers ``s_axil_awready``, ``s_axil_wready`` and
``s_axil_arready`` at the first ``clk_ctrl`` edge after the core reset takes
effect, and raises them at the first ``clk_ctrl`` edge after the ready flag
(STATUS bit 0) is set at the end of the sweep.
A transfer taken before the readies fall that the register file has not
yet acted on is held by the slave and answered after the sweep, as the
interface specification, section 4, gives. The slave itself is not
in reset then, and it passes no access to the register file until the sweep
has ended, so no access reaches logic that is in reset.

A control reset alone resets only the AXI4-Lite slave. Its readies fall at
the edge at which the reset takes effect. The core and its configuration run
on. The slave's requests to the register file and the register file's
acknowledges and read data take their reset synchronously, so a write reaches
the core whole or not at all.

The following table gives each reset's minimum length.

==============  ==========================  ===================================
Reset           Minimum low time            Reason
==============  ==========================  ===================================
``rst_core_n``  2 ``clk_core`` cycles       at least one edge samples the pin
                                            low, and one cycle of the
                                            synchronized reset clears every
                                            core flop and the register file's
                                            acknowledges
``rst_ctrl_n``  2 ``clk_ctrl`` cycles       at least one edge samples the pin
                                            low, and the slave's requests stay
                                            low for two ``clk_core`` edges, so
                                            the register file drops its
                                            acknowledges
==============  ==========================  ===================================

The first accepted transfer after a core reset comes after the bank sweep.
``s_axis_ret_tready`` rises 523 ``clk_core`` cycles after release in func
mode: six synchronizer flops, the 512-cycle sweep, one bank register, two
boundary registers, the ready flag and the ``tready`` register. An access
that the slave held over the reset is taken at edge 523, so a held
RING_BOUND write keeps ``s_axis_ret_tready`` low until edge 534 (533 for
B[0]) and a held BIST start until its run ends (edge 5,654). After a
control reset alone the slave's readies rise at the second ``clk_ctrl`` edge
after ``rst_ctrl_n`` rises, so a transfer can be taken at the third.

4.4 Clock Latency Budget
------------------------

Latency is counted from the top's ``clk_core`` pin at the slow corner,
with the partition timed inside the top. The following table gives the
budget of each segment. The partition's limits hold for its own tree from
its clock pin, and the boundary skew is the mean latency of the partition's
flops less that of the top registers that face them.

======================================  ==========  ===========================
Segment                                 Budget      Set by
======================================  ==========  ===========================
Top pin to a partition clock pin        2.2 ns      trunk, root gate and its
                                                    buffer (top flow)
Partition pin to its flops, latest      2.6 ns      partition tree
Top pin to any partition flop           4.8 ns      sum of the two above, with
                                                    0.3 ns of margin to the
                                                    5.1 ns limit
Top pin to the top's registers          2.8 to      top tree
                                        3.6 ns
Boundary skew, slow corner              1.5 ns      partition SDC, output
                                                    delays
Boundary skew, fast corner              0.8 ns      partition SDC, input
                                                    minimum delays
``clk_ctrl`` registers against          0.3 ns      ``clk_ctrl`` chain
``clk_core`` registers                              (top flow)
======================================  ==========  ===========================

Every partition port is registered on both sides of the boundary, so each
side takes 40% of the period (3.333 ns) and the wire between them the rest.
The partition's port budgets count from its own mean flop latency, and the
boundary skew is added to them in the partition's SDC. Its inputs may change 0.8 ns before its mean edge at the
fast corner, so the partition pads its own inputs for hold and the top pads
none of them, and its outputs are captured 1.5 ns before its mean edge at
the slow corner. Scan inputs enter each chain through a lock-up latch that
is open while ``clk_core`` is high, so shift hold at a partition's
``scan_in`` needs no padding whatever the skew, up to half the shift period.

The partition's tree is built on Metal4 and Metal5 with a buffer every
400 um, and the tree builder's padding above the deepest gated branch is
taken out after the tree is built (``flow/clock_trim.tcl``), so that every
padded branch ends at that branch's latency.

5. Clock Gating and Power
=========================

The top gates each partition's clock at the root with ``u_cg_part<q>``. The
enable is a register placed beside its gate. It is high while:

* the front end holds a return or token for that partition,
* a link transfer to it took place in one of the last seven cycles (the
  register goes high on the edge after the transfer and stays high for seven
  edges in all, as its hold counter counts down from six),
* the partition's ``part_busy``, registered at the top, is high,
* a BIST start for it is pending,
* the POWER register forces it.

The enable resets to 1. After a core reset or a BIST start it stays high until
``part_busy`` has been seen high and then low. ``part_busy`` resets to 1 and
is high while the partition's FIFO, window or bank pipeline holds anything,
during the sweep, BIST and the drain, until every drain credit has come back,
and while ``lnk_credit`` is asserted. The enable therefore rises at least one
cycle before a return or command reaches the partition, and falls only after
the partition has sent its last credit.

Inside each partition every bank (its read-modify-write registers and the
SRAM's clock pins) and the drain and fit branch have their own gates. Every
gate is ``sg13g2_slgcp_1`` behind the wrapper ``hmb_clock_gate``, with its
test enable tied to ``scan_en``, so it is transparent in shift mode.

All other gates are inferred by synthesis from register enables, and the
registers that hold state across idle are written so that those enables are
low while nothing changes. The following table gives the enable of each such
group. A register loaded under its enable holds the value that it would have
taken from an unenabled load wherever that value is used, so function and
cycle timing at the ports are those of unenabled registers.

==========================  ==============================================
Registers                   Loaded when
==========================  ==============================================
Input slice head            a return enters the head (from the port or
                            the skid entry)
Ring map edges 1 to 3       ``advance`` is high and the stage before holds
                            a valid return
Drain ring lookup, group    the quadrant's registered ``drn_ring`` differs
and output registers        from the ring last looked up, or the ring table
                            is updating (``table_hold``), and once after
                            reset, with the output register one edge later
Ring table fetch, width     the update sequence is running, in the state
and write stages            that feeds each stage
Register file read stage    the control slave waits for read data
                            (``read_busy``, from ``clk_ctrl`` registers with
                            a synchronous reset)
Bank read capture           the edge after a functional or BIST read, and
                            once after reset
Bank write data             a merged word is loaded and the edge after it,
                            and once after reset
Window entry sums, slot 0   the entry is allocated
Window entry sums, slots    the entry merges and its count's low bits name
1 to 3                      the slot
Link input data             ``lnk_valid`` is high
Batch address of a bank     the bank has an issued read
Issue and access selects    the stage or the stage before holds an entry
                            of that bank
Write stage flags           an access or a write stage is occupied
Ring answer and threshold   the partition's input differs from the copy,
copies                      and on the first edge after reset
Drain ring requests of      the edge after a cycle with that partition's
a quadrant                  root enable high
Link credit counters        a transfer is sent or a credit returns
==========================  ==============================================

Slots past an entry's count keep stale sums, which no reader uses, because
the bank's write stage and the drain's fold select a prefix by the count. A
batch address keeps its last cell, and is read only while its bank's access
stage is occupied.

The packer and the ring table each have one ``hmb_clock_gate`` at the root
of their branch, ahead of their inferred gates. The packer's gate is open
while a result arrives, is buffered or is held, or a credit pulse is high,
and the ring table's while a write request or an update runs, and until the
first edge after the table's reset. Both enables come from top registers.
The packer's input registers, the ring table's busy flag and its reset
synchronizer stay on ``clk_core``.

The bank capture relies on the SRAM keeping ``A_DOUT`` until its next read
(section 3). No enable of these groups takes a partition output or the reset
tree, because both arrive late at a gate's early clock edge. Inside the
partition, the link input and the copies take their enables from partition
inputs, which arrive within the input budget of section 4.4.

The idle run's standard-cell power of the whole block (top and four
partitions) must be at most 15% of the standard-cell power of the sustained
workload. The quarter run's standard-cell plus SRAM power must be at most 40%
of the workload's standard-cell plus SRAM power, both taken over the windows
that the testbench prints, at the typical corner, on the routed netlists.

The static drop limit of 2% per rail, at 1.25 times the power of a
frame-end drain in all four partitions, is shared as 1.2% for the top and
0.8% for the partition, because the two drops add. At the drain power itself
these are 0.96% and 0.64%, which sign-off checks over the drain window of
the workload run.

6. Memory BIST
==============

Each partition has one March C- controller driving its four banks in parallel
through the ``A_BIST_*`` pins. The algorithm is up(w0); up(r0, w1);
up(r1, w0); down(r0, w1); down(r1, w0); up(r0), with all-zero and all-one
words, one operation a cycle. A read's data are compared two cycles after the read is driven,
and a mismatch sets that bank's sticky fail bit. ``A_BIST_EN`` changes only
with both memory enables low in the cycle before and after. The run leaves
the banks cleared.

BIST is started by the BIST_CTRL register and runs in all four partitions at
once. A start is accepted only between frames (no return accepted since the
last grid ``tlast``, and no BIST running), and is otherwise ignored and
flagged. While BIST runs, returns are refused.

BIST_STATUS bit 1 (done) is set 5,130 ``clk_core`` cycles after the edge at
which the register file takes the BIST_CTRL write (Izumo-HMB Interface
Specification, section 4), or 5,129 when every root gate enable is already
high after that edge. The following table gives the count.

======  =========================================================
Edges   Step
======  =========================================================
2       the start waits for every root gate to open and is
        launched (1 when all four are already open)
2       partition input register and controller start
5,120   March C- operations, one a cycle
6       tail and flush states, done flag, partition output
        register, top input register and the register file's
        running flag
5,130   total
======  =========================================================

7. Floorplan
============

The partition is a 1.4:1 rectangle. In its own frame (R0) the ports sit on
the north long edge at its east end, in a 240 um span east of the SRAMs. The
four SRAMs stand in two rows at the west end: banks 0 and 1 along the north
edge (R0) and banks 2 and 3 along the south edge (MX), 4.32 um apart within
a row, so every bank's pin edge faces the logic between the rows. Each
bank's capture and write-data registers sit along its pin edge. A column of
banks with pin channels between them was tried first and overflowed global
routing, because every bank wire had to leave its channel through one mouth.

The top places ``u_part0`` (south-west) R0, ``u_part1`` (south-east) MY,
``u_part2`` (north-west) MX and ``u_part3`` (north-east) R180 around a
horizontal spine, so every partition's ports meet at the die centre. The
return stream enters on the west edge, the grid stream leaves on the east
edge and AXI4-Lite enters on the south edge through a 60 um channel. The
spine is the top's own placement region. The specification's limit of 60 um
on channels between partitions is read as applying to the channel between
the two columns, which is 60 um.

The partition's grid is Metal1 rails, Metal5 straps over the SRAMs and pairs
of 5 um TopMetal1 straps every 151.2 um, centred on the partition's centre
line, which are its supply pins. The top's grid has a ring of TopMetal2 and
TopMetal1 inside the die edge (6 um wide, 5 um apart), TopMetal2 straps of
20 um running east-west every 75.6 um per pair (5 um apart), and TopMetal1
straps running north-south: pairs of 30 um in the free positions halfway
between the partition's pairs, and pairs of 20 um every 75.6 um in the
spine, the channel and the margins. No strap is wider than 30 um, above
which the kit asks for slits, and TopMetal2 lines wider than 5 um that run
side by side for more than 50 um stand 5 um apart. The via
stacks from the Metal1 rails to those straps are at most six cuts wide, so
that they leave Metal2 to Metal5 to the signals.

Each of the six taps per rail continues as a 30 um TopMetal2 spoke that
ends 5 um short of the die's centre line, merging with the straps of its own
net. The gap keeps a north spoke of one net clear of the south spoke of the
other, which stands in the same column. The straps of the other
net are cut 3 um clear of the spoke, and its TopMetal1 that the spoke
leaves less than 3 um clear on either side, where no via to TopMetal2 fits,
is removed. VDD is west of VSS on the north edge and east of it on the
south edge, so that no net is cut from edge to edge. The middle pair stands
120 um east of the die centre, because a spoke over the channel would cut
off the channel's own rails. The floorplan step fails if any TopMetal1 or
TopMetal2 shape of the top's grid reaches no tap over those two layers, if
shapes of VDD and VSS on one of them stand closer than the layer's spacing,
if a shape is wider than 30 um, or if two TopMetal2 shapes, one of them
wider than 5 um, face each other over more than 50 um less than 5 um
apart.

Neither the SRAM's LEF nor the partition's abstract shows the router the
metal and gates inside the macro, so each level puts an antenna diode
(``sg13g2_antennanp``) beside each signal input pin of a macro (the SRAMs in
the partition, the partitions at the top) and beside each standard-cell
input that a macro's output drives, and the partition puts one beside each
standard-cell input on the net of an input port, since the top's wire to
that port charges it. They are placed before global routing, and each ECO
round adds one beside a gate that its repair puts on such a net. The top
puts none on its own input ports: the chip's wire to them is the chip's to
protect.

Without the spokes the current of each tap spread along the 6 um ring, and
the top dropped 7.84% (run route05). A trial on a placed top, with each
partition's power at the centre of its pins, gave 1.49% (VDD) and 1.19%
(VSS) with this grid (then with 40 um straps over the partitions and 3 and
4 um gaps in the ring and the TopMetal2 pairs), against 0.96%. Wider stacks
gave 0.88% in the same trial but overflowed global routing in the spine
(run route06).

8. Sizes and Margins
====================

The partition's outline follows from its cell area. The placed netlist of
run place03 holds 968,245 um2 of standard cells, and the four SRAMs take
4 x 784.48 x 191.34 = 600,410 um2. At the specification's 52% utilization
over the core less the SRAMs, the core must hold 968,245 / 0.52 + 600,410 =
2,462,400 um2. A 1.4:1 outline of 1,881.60 x 1,344.00 um, with margins of
10.08 and 11.34 um, gives a core of 2,459,600 um2, and the project's
floorplan check measures 52.2%. Each SRAM row is 2 x 784.48 + 4.32 =
1,573.3 um long and 191.34 um tall, which leaves 288 um of the core width
east of the rows and 936 um of the core height between them.

The top places two partitions side by side with the 60 um channel between
them and a margin of 40.32 um outside each, so its width is 3,903.84 um. Its
height holds two partitions, their margins and the spine. The top's own
776,988 um2 of cells (run place02) take 60% of a spine of 89 rows
(336.42 um) along the 3,863.52 um of core width. That spine placed, but the
clock tree's delay buffers could not be legalized at 77 rows, and at 89 rows
global routing overflowed by 24,694 where the ring table's boundary
registers, the four drain lookups and the link buses meet beside the centre
(run route02). The spine is therefore sized by wiring rather than by cells,
at 148 rows (559.44 um), where global routing converged (run route03) with
the cells at 36%. The die is 3,328.08 um tall.

Both levels are far above their estimates of 16,000 and 14,000 cells (45,870
and 30,907 after synthesis in run place03, without buffers and ties). In the
partition the exact line test at one cell per cycle needs about 2,000
multiplier partial products, the fit's state is 2,784 flops, and each bank
keeps a copy of its in-flight batch. In the top the packer's four 32-entry
result buffers (3,712 flops) and the ring table with its derived centres and
shifts (2,048 flops) dominate. ``WINDOW_DEPTH`` is therefore 8, the smallest
accepted depth, which comes nearest the partition's estimate.

9. Protocol Models
==================

The frame-end link and the merge window were model-checked in Murphi before
their RTL (``make model``). The link model covers one partition with six
credits, a six-entry FIFO, the root gate with its hold and ``part_busy``,
the token and a shortened drain with its credits. The window model covers two
banks of three cells, a window of three entries, batches of four, saturation
at three returns and frames of seven returns, cycle by cycle. Both check
credit and data conservation, one unread entry per cell, same-cell write
order, bank exclusivity and deadlock.

The window model found that the merge cutoff needed to be stated by edge
(section 1.4, rule 1), and both models took the readings that section 1.4
now states: a same-cell read waits for the older entry's write, each bank
reads its oldest entry that may read, a freed entry is allocated from the
next edge, and the token takes no entry. The window model also gives an
entry that refuses a return under rule 2 the first read of its bank. The
link model shows that a hold of three cycles after the last transfer is the
least that keeps the root gate open for a credit pulse, against the six that
section 5 gives.

The models leave out heights and moments (counted only), POWER, BIST, a reset
in mid-frame, the ring lookup and the drain's real latency. At their size a
return that waits behind a full unread batch (section 1.4, rule 2) is never
reached, so that rule and the read order that it sets are checked only by the
testbench.
