Verification
============

The switch is verified by one self-checking testbench, ``tb/ilkn_switch_tb.sv``,
which drives every port of ``ilkn_switch`` and compares every transmitted word,
calendar bit and register read with the reference model in
``model/ilkn_model_pkg.sv``. The runs that sign-off uses are the plusarg lists
of the bench in ``design.json``, and ``designs/ilkn_port.json`` repeats them
for the partition. You run them on the RTL with ``tb/run.sh``, which builds the
bench in Verilator and prints each run's verdict and figures. Give it test
names (``tb/run.sh bist starve``) or quoted plusarg lists, and put ``!`` in
front of a run that must fail.

Memory faults
-------------

The project's own macro model, ``rtl/common/fakeregfile_128x64.sv``, can hold
faults for the BIST runs. A fault is given by a plusarg and applies to every
macro whose instance path holds the named path's names in order, each a whole
name, so it can name one table (``u_fc_table5``) or one buffer macro of one
partition (``u_port2.u_buffer.u_bank1_slice3`` or ``u_port2.u_bank1_slice3``).
The netlists name the macro with an escaped identifier, whose backslash and
space are dropped before the comparison. Sign-off's netlist simulation also
puts a level of its own (``signoff_place``) inside each partition and renames
the flattened netlist's instances (``u_buffer`` becomes ``u_u_buffer``), so
the bench's sign-off run names the buffer macro by partition and slice alone
(``u_port2.u_bank1_slice3``), which holds in the RTL and in both netlist
simulations.

=========================== ============================================================
Plusarg                     Meaning
=========================== ============================================================
``+mem_fault=F``            First fault, read by the macro model
``+mem_fault2=F``           Second fault
``+mem_fault_end_ns=T``     Both faults vanish at time T, as an intermittent fault would
``+bist_expect=H``          ``BIST_RESULT`` (hexadecimal) that the bench expects from the
                            first BIST run, 0 when no plusarg is given
=========================== ============================================================

====================================== ====================================================
Fault F                                Effect
====================================== ====================================================
``PATH:stuck0:ROW:BIT``                The cell always reads 0
``PATH:stuck1:ROW:BIT``                The cell always reads 1
``PATH:alias:ROW:OTHER``               A write to ROW also writes row OTHER (address fault)
``PATH:coupling:ROW:BIT:OTHER``        A write that raises bit BIT of ROW inverts the same
                                       bit of row OTHER
====================================== ====================================================

In the ``bist`` run the bench starts BIST in mid-traffic and checks ``STATUS``
and ``BIST_RESULT`` against ``+bist_expect``. The inputs whose partition is
expected to fail stay idle, because a faulty buffer would spoil their data.
When ``+mem_fault_end_ns`` is given, the bench waits for that time and runs
BIST again with traffic on every input, and this second run must pass. It
shows that a failure is not kept from one run to the next.

The sign-off ``bist`` run puts a stuck-at-0 cell into one buffer macro of
partition 2 and an address fault into table 5, expects ``BIST_RESULT``
0x420, and removes both faults at 9,000 ns before the second run.
``make bench-faults`` runs every fault kind in a buffer macro and in a table
one at a time, and the negative cases, which must fail: the same expectation
with no fault, with only the buffer fault and with only the table fault, and
the ``starve`` run with a bound below its measured wait. ``make bench-netlist``
runs the clean and the faulty BIST run and the negative cases without a fault
and with the table fault alone on the synthesized netlists of both levels
(``tb/netlist_bench.py``), from three random starts. It takes the
kit's Verilog models for the combinational cells and the plain flip-flop, and
``tb/netlist_cells.v`` for the two cells whose kit models are UDPs.

Note that the table BIST writes all 128 rows in ascending order before it
reads them. An address fault that copies a write into a higher row is undone
when that row is written later, so the table BIST does not find it, and a run
with ``u_fc_table3:alias:20:100`` ends with ``BIST_RESULT`` 0. The buffer BIST
finds such a fault, because March C- walks the rows in both orders. The
fault runs therefore put the tables' address faults into a lower row.

Held start words and overlapping calendar slots
-----------------------------------------------

The ``malformed`` run ends with four rounds in which a 3-word burst's start
word is held, three times behind a full queue whose output is stalled for 90
cycles and once by a BIST run. In one round the second word follows right
behind the start word. In the first round the rest of the burst follows 141
and 142 cycles after the start word, and in the others after 63 quiet cycles
from the rise of ``rx_ready``. Each round judges ``rx_ready`` at every edge
while the start word waits, and checks that the whole burst leaves without
error and that no error counter moves. The ``flowctl`` run ends with received
calendar words that name one channel in a low slot as XOFF and in a high slot
of the same word as XON, and checks that every transmit calendar word shows
the channel XON. ``+test=held_start`` and ``+test=slot_overlap``
run these parts alone. ``make bench-repairs`` (``tb/repair_negative.sh``)
runs them on copies of the RTL with the receive stage's and the received
calendar's repairs undone, and with the receive stage's idle count alone
undone, and expects each to fail on its own check.

Starvation
----------

The ``starve`` run first checks the bound for one waiting queue (18 bursts).
It then leaves three lone 1-word bursts of input 2 waiting at once, for
outputs 0, 1 and 3, while inputs 0, 1 and 3 send 1- and 2-word bursts to those
outputs, eight times with ``tx_ready`` high on every output and eight times
with ``tx_ready`` high in about half the cycles and long stalls. The first
part must stay within the interface's bound of 60 bursts. The second has no
bound and prints its worst wait as a figure.

Results
-------

These figures come from ``tb/run.sh`` (every run of ``design.json``),
``make bench-faults`` and ``tb/netlist_bench.py`` on the synthesized netlists
of both levels, all with the testbench as it stands here. The netlist runs
start from random contents with seeds 1, 2 and 3 and take 5 to 10 s each.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Run
     - Figure or check
     - Result
   * - ``bist`` with its two faults, RTL
     - ``STATUS`` and ``BIST_RESULT`` of the first and second BIST run
     - 0x0C and 0x420, then 0x04 and 0
   * - ``bist`` with its two faults, netlists
     - the same
     - 0x0C and 0x420, then 0x04 and 0
   * - ``bist`` without faults, netlists
     - ``STATUS`` and ``BIST_RESULT``
     - 0x04 and 0
   * - ``bist`` expecting 0x420 without faults, RTL and netlists
     - must fail
     - fails on both checks
   * - ``bist`` expecting 0x420 with the table fault alone, RTL and netlists
     - must fail
     - fails, ``BIST_RESULT`` 0x020
   * - seven single-fault runs of ``make bench-faults``
     - ``BIST_RESULT`` as expected
     - all pass
   * - ``starve``, three waiting queues, ``tx_ready`` high
     - ``starve_several_bursts``, bound 60
     - 25
   * - ``starve``, three waiting queues, ``tx_ready`` about half the time
     - ``starve_stalled_bursts``, no bound
     - 27
   * - ``rate``, bursts from every input to output 1
     - ``back_to_back_busy_pct``, at least 95
     - 100.00
   * - ``rate``, one input alone to one output
     - ``single_flow_busy_pct``, at least 95
     - 100.00
   * - ``short``, counter saturation
     - every ``RX_BURSTS`` and ``TX_BURSTS`` reads 0xFFFF
     - passes after 74,142 cycles (9.2 s)

All twelve runs of ``design.json`` pass on the RTL and take 22.5 s together.
``signoff run signoff/ilkn_switch.toml --only lock,design,bench,coverage``
passes all four groups, with 99.1% of lines and 98.8% of branches covered, and
``signoff run signoff/ilkn_port.toml --only design,bench`` passes as well.

Mutant survivors
----------------

Sign-off draws mutants from the RTL and expects the bench to catch them. The
table lists the survivors of each level's mutant check before the tests above
were added, and what now answers each one. With these tests the top's check
(``signoff run signoff/ilkn_switch.toml --only mutants``) catches 30 of 30
mutants and 19 of 20 in control logic, and the one left is the equivalent
bridge mutant. On the RTL of commit ``8e2f019`` the partition's check
(``signoff run signoff/ilkn_port.toml --only mutants``) passes and leaves four
survivors: the BIST engine's ``state == STATE_IDLE`` inverted in
``u_bist.bist_fail`` and ``commit_words != '0`` stuck at 0 in
``u_read_engine.first_read``, which the ``bist`` and ``rate`` runs answer in
the table below but do not catch in that check's run, the open ``fill_count``
mutant and the equivalent ``arb_report`` reset. Why the first two survive in
that check was not found.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Level
     - Mutant
     - Answer
   * - top
     - ``u_arbiter.match_remaining[3]`` bit 3 stuck at 1, so that a counted
       burst of input 3 holds its output for 8 more cycles
     - ``rate`` sends 2- to 4-word bursts from every input to output 1 with
       ``tx_ready`` high, and output 1 must be busy in at least 95% of
       cycles
   * - top
     - ``counter[index] != 16'hFFFF`` stuck at 1 in ``u_port1.u_cfg``
       (``RX_BURSTS``), so that the counter wraps
     - ``short`` sends 1-word bursts at full rate until ``RX_BURSTS`` and
       ``TX_BURSTS`` of every port have passed 0xFFFF, then reads them
   * - top
     - ``request_sync`` inverted as the condition of the ``IDLE`` state's
       request branch, in the logic of ``u_bridge_core.ack_error``
     - Equivalent, see below
   * - partition
     - ``state == STATE_IDLE`` inverted where ``u_bist.bist_fail`` is
       cleared at a start, so that a failure is kept to the next run
     - ``bist`` runs BIST again after its faults have vanished and expects
       a pass
   * - partition
     - ``commit_words != '0`` stuck at 0 in ``u_read_engine.first_read``, so
       that a burst granted before its end word loses its first token
     - ``rate`` sends 8-word bursts from one input alone to one output, and
       the output must be busy in at least 95% of cycles
   * - partition
     - bit 2 of ``idle_cycles + 7'd1`` inverted in ``u_rx``
     - Equivalent. From 0 the mutated counter visits 5, 2, 7, 12, 9 and so
       on, and it first reaches 64 after exactly 64 increments, so
       ``timed_out`` rises in the same cycle as in the design.
       ``idle_cycles`` has no other reader.
   * - partition
     - ``reset`` stuck at 0 for ``u_read_engine.arb_report``
     - Equivalent while the reset lasts two cycles or more, because the
       register then loads ``report_now``, which is 0 once the grant input
       and the burst state have been reset. The synchronized core reset is
       far longer.
   * - partition
     - bit 3 of ``fill_count`` stuck at 0 in ``u_voq.voq_idle``, so that a
       queue of exactly 8 words counts as empty for the BIST drain
     - Open. It shows only when a granted 8-word burst is still wholly in
       its queue (no descriptor left) when BIST starts, which needs a
       transmit stall that falls exactly on a burst boundary.

Equivalent survivor in the configuration bridge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant changes only ``ack_error``. In ``IDLE`` it loads ``ack_error`` from
the held address and data in the cycles in which ``request_sync`` is low, and
keeps it in the cycle in which ``request_sync`` is high, where the design does
the opposite. The value loaded is a function of ``hold_address``,
``hold_write``, ``hold_wdata`` and the table enables alone.

The fabric side loads the hold registers at the same edge that raises
``bridge_request``, and keeps them until the acknowledge falls.
``request_sync`` rises at least two ``clk_core`` edges later, and the bridge
is in ``IDLE`` all that time, because it left ``ACK`` when the previous request
fell and the fabric side raises no request before it has seen the acknowledge
fall. So in the last cycle before ``request_sync`` rises, the mutant loads
``ack_error`` from the new access's held values, with the table enables that
the design reads one cycle later. No core-domain register write can come
between, since the bridge serves one access at a time. The two values are
therefore equal when the bridge leaves ``IDLE``. From there on both versions
write ``ack_error`` in the same states (``WAIT_PARTITION``) or not at all
until ``bridge_ack`` has risen and fallen again.

The fabric side reads ``ack_error`` only while the synchronized acknowledge is
high, and the mutant can change ``ack_error`` only in ``IDLE``, which the
bridge enters after ``bridge_ack`` has fallen. After a reset of either side the
bridge waits in ``ARM`` for the request to fall, and a fabric reset clears the
request without touching the hold registers, so the argument holds for the
first access after a reset as well. No port of the switch can tell the mutant
from the design. The sign-off proof cannot show this, because it cuts the
synchronizer instance out and so treats ``request_sync`` as a free input that
may rise in the same cycle as the held values change.
