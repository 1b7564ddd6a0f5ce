Atitlan-GRE interface
=====================

The block has four data interfaces, two clocks with their resets, and the scan
port. The report stream, the command port and the result stream run on
``clk_core``. The AXI4-Lite control port runs on ``clk_cfg``. All outputs are
driven from registers, or from a register and the reset-closing signal
through one gate, and every input is registered before it is used. A few
inputs also take part in a clock gate's enable (``cfg_awvalid``,
``cfg_wvalid``, ``cfg_arvalid`` and ``res_tready``), which the port budgets
allow for (plan, Clock gating).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.0 GHz in functional mode (1.2 GHz in the 1.2 GHz grade), 100 MHz in scan shift.
   * - ``clk_cfg``
     - in
     - 1
     -
     - Control clock, 500 MHz in functional mode (600 MHz in the 1.2 GHz grade), 100 MHz in scan shift.
       Same PLL as ``clk_core``, rising edges aligned.
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - Control reset, active low.
   * - ``rpt_tvalid``, ``rpt_tready``, ``rpt_tdata``, ``rpt_tlast``
     - in, out, in, in
     - 1, 1, 64, 1
     - core
     - CSI report stream, AXI4-Stream. One beat is one report.
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data``, ``cmd_last``
     - in, out, in, in
     - 1, 1, 128, 1
     - core
     - Candidate set command, valid/ready, two beats per command.
   * - ``res_tvalid``, ``res_tready``, ``res_tdata``, ``res_tlast``
     - out, in, out, out
     - 1, 1, 64, 1
     - core
     - Result stream, AXI4-Stream, eight beats per command.
   * - ``cfg_aw*``, ``cfg_w*``, ``cfg_b*``, ``cfg_ar*``, ``cfg_r*``
     - 
     - 
     - cfg
     - AXI4-Lite slave, 16-bit address, 32-bit data, ``cfg_wstrb``.
       There are no ``PROT`` signals.
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``scan_mode``
     - in
     - 1
     - both
     - Test mode. Bypasses the reset synchronizers.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - both
     - Scan chains. Chains 0 to 14 hold ``clk_core`` flops, chain 15
       ``clk_cfg`` flops.

In functional mode ``scan_en`` and ``scan_mode`` must be 0.

Report stream
-------------

Each beat carries the latest report of one UE. Bits 63 to 24 are ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``ue``
     - UE index, 0 to 255
   * - 15:8
     - ``i1``
     - Beam index into the codebook, 0 to 255
   * - 17:16
     - ``i2``
     - Co-phase index, the co-phase term is j to the power ``i2``
   * - 19:18
     - ``rank``
     - Rank minus one. Stored, not used in the score
   * - 23:20
     - ``cqi``
     - Wideband CQI, 0 to 15

An accepted beat writes the entry of UE ``ue`` in the fill table. Two reports
for one UE in one epoch leave the later one. A beat with ``rpt_tlast`` set is
written like any other and then closes the fill epoch when
``CTRL.SWAP_ON_TLAST`` is 1. When it is 0, ``rpt_tlast`` is ignored.

``rpt_tready`` is low only:

- while the core is closed for reset or initializing after a core reset
  (about 260 cycles, see Resets below);
- from the cycle after a closing beat is accepted until the table swap and
  the copy sweep have finished. The sweep takes at least 256 cycles, more
  while sets are being fetched.

A report accepted after a swap is never lost. A set started before the swap
reads the old active table, and a set started after the swap reads the new
one, so the order between a report and a fetch of the same UE is fixed by the
swap, never by the cycle in which the beat arrives.

Command port
------------

A command is two beats. A beat is taken in each cycle with both
``cmd_valid`` and ``cmd_ready`` high.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 7:0
     - ``tag``, returned in every result beat
   * - 0
     - 12:8
     - ``n``, the candidate count, 4 to N
   * - 0
     - 15:13
     - reserved, ignored
   * - 0
     - 16+8k+7 : 16+8k
     - ``ue[k]`` for k = 0 to 13
   * - 1
     - 8k+7 : 8k
     - ``ue[14+k]`` for k = 0 and 1
   * - 1
     - 127:16
     - reserved, ignored

N is 16 in this build (register ``PARAM``). Candidates are ``ue[0]`` to
``ue[n-1]``; the other fields are ignored. A UE may appear more than once in
a set.

A command always ends at the beat with ``cmd_last`` set:

- beat 0 without ``cmd_last`` and beat 1 with it is well formed if n is 4 to N;
- beat 0 with ``cmd_last`` is a one-beat command and is malformed;
- beat 1 without ``cmd_last`` makes the command malformed, and every further
  beat up to and including the next one with ``cmd_last`` belongs to it and is
  discarded;
- n outside 4 to N makes the command malformed.

Every command, well formed or not, gets exactly one reply of eight beats.
A malformed command's reply has the error flag set in every beat. The receiver
holds one command beyond the one being evaluated. A well-formed command leaves
the receiver when no set is in the engine. A malformed command waits in the
receiver until every set before it has left the engine and the output buffer
is empty. With ``res_tready`` held low, three well-formed commands are taken:
one reply waits in the output buffer, the next set is evaluated and waits in
the engine, and the receiver holds the third.

``cmd_ready`` is low only while the receiver holds a command that cannot leave
it yet, while ``CTRL.ENABLE`` is 0 in the core, while the core is closed for
reset or initializing, and in the cycle after the last beat of each command.
For example, with the engine idle and ``CTRL.ENABLE`` at 1, a command whose
last beat is taken at ``clk_core`` edge e leaves ``cmd_ready`` low until edge
e+1, so the next command's first beat can be taken at edge e+2 at the
earliest.

Result stream
-------------

Replies leave in command order. Each reply is eight beats, best group first,
with ``res_tlast`` on the eighth.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``score``
     - Group score, unsigned Q6.10
   * - 25:16
     - ``index``
     - Group index in evaluation order (see the plan, Group evaluator)
   * - 26
     - ``triple``
     - 1 for a triple, 0 for a pair
   * - 27
     - ``error``
     - 1 in every beat of the reply to a malformed command
   * - 30:28
     - ``position``
     - 0 for the best group to 7 for the eighth
   * - 31
     - reserved
     - 0
   * - 39:32
     - ``ue_a``
     - UE of the first member
   * - 47:40
     - ``ue_b``
     - UE of the second member
   * - 55:48
     - ``ue_c``
     - UE of the third member of a triple, 0 for a pair
   * - 63:56
     - ``tag``
     - Tag of the command

A group in which the squared correlation corr of any pair of its members is
greater than ``CORR_LIMIT`` gets score 0. A pair (a, c) is compared with its
own corr, a triple with the corr of each of its three pairs (a, b), (a, c)
and (b, c), and a corr equal to the limit passes. The score of 0 takes the
group's place in the ranking like any other score, so ties among groups of
score 0 go to the lower group index, and the beats of the reply keep their
format. Limit 0 cuts every group with a nonzero corr. The reset value 0x1FFF
equals the largest corr that the lanes give (8191), and a corr equal to the
limit passes, so with it every score is as without the limit. Each set uses the limit of the core's settings copy when its fetch
starts, as it does the SINR table: the core takes a settings transfer only
when no set is being fetched, so every group of a set is judged against one
limit, and a write taken while a set is evaluated applies from the next set
on. Release 1.3 and earlier have no limit, and answer 0x014 with SLVERR.

For the pair of candidates (a, c) the members are ``ue[a]`` and ``ue[c]``.
For the triple (a, b, c) they are ``ue[a]``, ``ue[b]`` and ``ue[c]``, with
a < b < c. In an error reply only ``error``, ``position`` and ``tag`` are
non-zero. A set with n of at least 4 has at least ten groups, so every reply
holds eight real groups.

``res_tvalid`` stays high until each beat is taken, except when the core
closes for reset. Back-pressure on ``res_tready`` stalls the engine only
between sets. The output buffer holds one reply, so the next set is evaluated
while a reply waits.

Control registers
-----------------

The AXI4-Lite slave accepts one write and one read at a time. Its timing, in
``clk_cfg`` edges:

- The slave samples ``cfg_awvalid`` and ``cfg_wvalid`` at each edge while it
  has no write of its own in progress, and ``cfg_arvalid`` at each edge while
  it has no read of its own in progress.
- Write: both valids are first sampled high together at edge k.
  ``cfg_awready`` and ``cfg_wready`` are high together from edge k+1 for one
  cycle, and the write is taken at edge k+2.
- Read: ``cfg_arvalid`` is first sampled high at edge k. ``cfg_arready`` is
  high from edge k for one cycle, the read is taken at edge k+1, and
  ``cfg_rvalid`` is high from edge k+1.
- A request raised while the response before it is still owed is first
  sampled at the edge after that response's handshake. A waiting write is
  therefore taken three edges after the B handshake, and a waiting read two
  edges after the R handshake.
- A write to ``CTRL``, ``SINRc``, ``CORR_LIMIT`` or ``CB_DATA7`` that is
  held off while the core is closed or initializing is taken at the first
  ``clk_cfg`` edge after the first ``clk_core`` edge that samples
  ``rpt_tready`` and ``cmd_ready`` high again, or at edge k+2 if that is
  later.

Address bits 1:0 are ignored. The response is OKAY (0) or SLVERR (2).

A write with ``cfg_wstrb`` other than 4'hF, a write to a read-only register,
and any access to an address not in the table below return SLVERR and change
nothing. A read with SLVERR returns 0. A write that returns SLVERR by these
rules is answered without waiting for the core, even while it is closed.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4752_4531
     - Block identifier
   * - 0x004
     - ``CTRL``
     - RW, core
     - 0x0000_0003
     - bit 0 ``ENABLE``: the command port accepts commands. bit 1
       ``SWAP_ON_TLAST``: ``rpt_tlast`` closes the epoch.
   * - 0x008
     - ``STATUS``
     - RO
     - see text
     - bit 0 ``CORE_READY``, bit 1 ``SETTINGS_BUSY``, bit 2 ``CB_BUSY``,
       bit 3 ``ACTIVE_TABLE``
   * - 0x00C
     - ``PARAM``
     - RO
     - N
     - bits 4:0 the largest candidate count N
   * - 0x010
     - ``CB_INDEX``
     - RW
     - 0
     - bits 7:0 the beam index that the next commit writes
   * - 0x014
     - ``CORR_LIMIT``
     - RW, core
     - 0x0000_1FFF
     - bits 12:0 the pair-correlation limit, a squared correlation in
       unsigned Q1.12. Present in release 1.4's ECO layouts and in
       revision B and later (release 2.0 on); release 1.3 and earlier
       answer SLVERR here.
   * - 0x020 + 4k, k = 0 to 7
     - ``CB_DATA0`` to ``CB_DATA7``
     - RW, ``CB_DATA7`` core
     - 0
     - bits 15:0 element 2k, bits 31:16 element 2k+1, each element I in
       bits 7:0 and Q in bits 15:8, two's complement
   * - 0x040 + 4c, c = 0 to 15
     - ``SINR0`` to ``SINR15``
     - RW, core
     - default table
     - bits 15:0 the SINR for CQI c, unsigned Q8.8.

Bits outside the fields read 0 and are ignored on write.

``STATUS.CORE_READY`` is 1 when the core is out of reset and initialized.
``SETTINGS_BUSY`` and ``CB_BUSY`` are 1 while a transfer to the core is in
progress. A write held off by a closed core sets neither bit until it is
taken. ``ACTIVE_TABLE`` is the report table that new sets read.

Registers marked core reach the core. Every write to ``CTRL``, to any
``SINRc`` or to ``CORR_LIMIT`` copies the whole settings group (``CTRL``, the
sixteen SINR entries and ``CORR_LIMIT``) to the core's own copy, and the B
response is sent when the core has taken it. The core loads the settings only when no set is being fetched, so
every set maps each CQI with one table. A write to ``CB_DATA7`` stores the
word and commits the staged beam:
``CB_DATA0`` to ``CB_DATA7`` (256 bits, elements 0 to 15) are written to beam
``CB_INDEX`` of the codebook, and the B response is sent when both codebook
halves have been written, in one core cycle. Writes to ``CB_INDEX`` and
``CB_DATA0`` to ``CB_DATA6`` stay in the register block.

The default SINR table (Q8.8) is:

.. list-table::
   :header-rows: 1

   * - CQI
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - SINR
     - 0x0000
     - 0x0036
     - 0x0056
     - 0x0096
     - 0x010C
     - 0x01BC
     - 0x02B1
     - 0x03E3
   * - CQI
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - SINR
     - 0x0674
     - 0x0AB7
     - 0x0ECA
     - 0x19B4
     - 0x2AA8
     - 0x4A21
     - 0x7DE4
     - 0xBA35

The entries are floor(256 x 10^(s/10)) for s = -6.7, -4.7, -2.3, 0.2, 2.4,
4.3, 5.9, 8.1, 10.3, 11.7, 14.1, 16.3, 18.7, 21.0 and 22.7 dB for CQI 1 to 15.
CQI 0 means out of range, so its default entry is 0. It maps through
``SINR0`` like any other CQI.

Requests that meet
------------------

The rows that name one cycle are placed from the ports by these anchors, in
``clk_core`` edges:

- A set's fetch starts at the edge after its command's last beat is taken
  if no set is in the engine. Otherwise it starts at the edge that first
  samples the previous set's first result beat on the result stream.
- A closing report beat swaps the tables at the second edge after it is
  taken.
- The core takes a settings or codebook transfer at the third edge after the
  write's AW/W handshake.
- A swap or a transfer waits while a fetch runs. A fetch that starts at the
  same edge as the swap or the take sees the new state.

For example, with the engine idle, a command whose last beat is taken one
cycle after a closing beat reads the new table, and one whose last beat is
taken in the same cycle as the closing beat reads the old.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Codebook commit against the fetch of a set
     - The commit waits until no set is being fetched, then writes the whole
       beam in one cycle. Every set sees each beam wholly old or wholly new,
       the same for all its candidates.
   * - Report during the copy sweep
     - Not accepted: ``rpt_tready`` is low until the sweep ends.
   * - Swap against a fetch
     - The swap waits until the running fetch has read its last candidate.
       A set reads one table only.
   * - Two reports for one UE in one epoch
     - The later one is kept.
   * - AXI4-Lite access to the core during a core reset
     - A write to ``CTRL``, ``SINRc``, ``CORR_LIMIT`` or ``CB_DATA7`` can
       still be taken at the first two ``clk_core`` edges after the core
       closes, and then ends with SLVERR. From the third edge until the core
       reopens after initializing, none is taken, except a write that
       returns SLVERR at once by the rules of Control registers. A write
       accepted before the core closed and cut by the reset ends with
       SLVERR. The settings or the beam then hold either the old or the new
       value, never a mix (the core's settings return to their defaults with
       the reset in any case). Reads of every register, and writes to the
       other registers, work as usual.
   * - Read and write of one register in the same cycle
     - The order is free: the read returns the old or the new value.
   * - Command while ``CTRL.ENABLE`` is 0
     - Not accepted, even between the two beats of a command. Commands
       already accepted complete.
   * - Swap and the start of a fetch in the same cycle
     - The set reads the new active table.
   * - Settings transfer and the start of a fetch in the same cycle
     - The set maps its CQIs with the new SINR table and uses the new
       ``CORR_LIMIT``.
   * - ``CORR_LIMIT`` write against the sets in flight
     - A set whose fetch started before the core took the write keeps the
       old limit for all its groups, and every later set uses the new one.
       A set whose command was accepted before the B response may use
       either, never a mix.

Resets
------

Each reset input passes a two-flop synchronizer on its own clock. When a
reset is asserted, the interfaces of its domain close two cycles later: the
ready and valid outputs of that domain fall, so no transfer is accepted or
offered. The logic of the domain enters reset a fixed number of cycles after
the close, so a transfer is never taken in the edge on which the logic is
cleared.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Close to logic reset
     - What it clears
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - 3 ``clk_core`` cycles
     - Both report tables (cleared to invalid by a 256-cycle sweep after the
       release), the running set, the queued command, any unsent result beats,
       the core copy of the settings (to the defaults above). The codebook
       keeps its contents.
   * - ``rst_cfg_n``
     - 4 ``clk_cfg`` cycles
     - 2 ``clk_cfg`` cycles
     - Every register of the block to its reset value, any AXI4-Lite
       transaction in progress and its response. The core runs on with its
       last settings.

A core reset discards every accepted command that has not finished its reply,
and a reply may stop part way, without ``res_tlast``. The scheduler must
discard its outstanding commands and any partial reply with that reset, and
count replies afresh after it. Likewise the NoC bridge must discard its
outstanding AXI4-Lite transactions with a ``clk_cfg`` reset. After a core
reset ``cmd_ready`` and ``rpt_tready`` rise when the tables have been cleared.
After a ``clk_cfg`` reset the AXI4-Lite port opens when any transfer that the
core was still answering has returned to idle. A settings or codebook
transfer cut by a ``clk_cfg`` reset leaves the core's settings, or the beam,
wholly old or wholly new.

A write is cut by a core reset when the core had not taken its request by the
cycle in which the core closed. If the core's acknowledge and the close are
seen in the same cycle, the response is OKAY. After an SLVERR the register
block keeps the written value in ``CB_DATA7``, ``CTRL``, ``SINRc`` or
``CORR_LIMIT``.

After a core reset the register block keeps its ``CTRL``, SINR and
``CORR_LIMIT`` values while the core's copy returns to the defaults, so a
read-back can differ from what the core uses. Nothing is sent again by
itself: software writes ``CTRL``, one SINR entry or ``CORR_LIMIT`` to copy
the whole group again. After a ``clk_cfg`` reset the next write to any of
them copies the whole group, including the entries that the reset returned to
their defaults.
