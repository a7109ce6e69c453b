Interlaken channel switch interface
===================================

The switch has four Interlaken ports, each with a receive and a transmit burst
stream and a received and a transmit calendar status stream, all on
``clk_core``. You configure it through a 32-bit AHB-Lite slave on
``clk_fabric``. The two clocks are asynchronous to each other. This document
gives what you see at the ports and registers, and it is the reference for
verification.

Clocks, resets and test
-----------------------

=============== ==== ===== ==========================================================
Port            Dir  Width Description
=============== ==== ===== ==========================================================
``clk_core``    in   1     Core clock, 1.125 GHz (888 ps)
``rst_core_n``  in   1     Core reset, active low, asynchronous, synchronized inside
``clk_fabric``  in   1     AHB clock, 500 MHz
``ahb_hresetn`` in   1     AHB reset, active low, synchronous to ``clk_fabric``
``scan_en``     in   1     Scan shift enable, 0 in functional mode
``test_mode``   in   1     Bypasses the core reset synchronizer, 0 in functional mode
``scan_in``     in   20    Scan chain inputs
``scan_out``    out  20    Scan chain outputs
=============== ==== ===== ==========================================================

Interlaken ports
----------------

Every signal below exists once per port N (0 to 3) with the prefix ``pN_``, and
is synchronous to ``clk_core``.

====================== ==== ===== ===============================================
Signal                 Dir  Width Description
====================== ==== ===== ===============================================
``rx_valid``           in   1     Receive word valid
``rx_data``            in   256   Receive word
``rx_channel``         in   8     Input channel, read at the start word only
``rx_start``           in   1     First word of a burst
``rx_end``             in   1     Last word of a burst
``rx_bytes``           in   6     Valid bytes of the end word, 1 to 32
``rx_ready``           out  1     Switch can take a word
``tx_valid``           out  1     Transmit word valid
``tx_data``            out  256   Transmit word
``tx_channel``         out  8     Output channel on every word, bits 7:6 are 0
``tx_start``           out  1     First word of a burst
``tx_end``             out  1     Last word of a burst
``tx_bytes``           out  6     Valid bytes of the end word, 32 on other words
``tx_error``           out  1     Set on the end word of a burst closed as
                                  malformed, 0 on every other word
``tx_ready``           in   1     Protocol layer can take a word
``cal_rx_valid``       in   1     Received calendar word valid
``cal_rx_first``       in   1     First word of the received calendar
``cal_rx_status``      in   16    Received slot status, 1 is XON
``cal_tx_valid``       out  1     Transmit calendar word valid
``cal_tx_first``       out  1     First word of the transmit calendar
``cal_tx_status``      out  16    Transmit slot status, 1 is XON
``cal_tx_ready``       in   1     Protocol layer can take a calendar word
====================== ==== ===== ===============================================

Transfers
~~~~~~~~~

A receive word is transferred at a rising edge of ``clk_core`` at which
``rx_valid`` and ``rx_ready`` are both high. ``rx_ready`` is a registered
output, and the switch takes the word sent in any cycle where ``rx_ready`` is
high.

A transmit word is transferred at an edge where ``tx_valid`` and ``tx_ready``
are both high. While ``tx_valid`` is high and ``tx_ready`` is low, every
``tx_*`` output holds its value. ``tx_ready`` may fall in any cycle for any
time. The transmit calendar follows the same rule with ``cal_tx_valid`` and
``cal_tx_ready``.

The received calendar has no ready signal. You must leave at least one cycle
without ``cal_rx_valid`` between two received calendar words.

Bursts and channels
~~~~~~~~~~~~~~~~~~~

A burst is 1 to 8 words (32 to 256 bytes) on one channel, from the word with
``start`` to the word with ``end``. A 1-word burst has both. The bytes field
counts the valid bytes of the end word and is ignored on other receive words.

Channels 0 to 63 are switched. Input channel c of port N is mapped by the
remap entry ``REMAP[N][c]`` to an output port and an output channel, if the
entry is enabled. The entry is read at the start word and used for the whole
burst. The burst leaves the output port with its output channel on
``tx_channel`` and its data and bytes unchanged.

The uncontended latency is at most 16 cycles. It is counted from the edge that
accepts a burst's first word at the receive pins to the edge that transfers
that word at the transmit pins, with ``tx_ready`` high and no other traffic
for the output.

Order
~~~~~

Bursts of one input channel that map to one output leave that output in the
order in which they arrived. Between different inputs, or between different
input channels, the order is free. The words of one burst are never
interleaved with another burst on an output.

Malformed bursts
~~~~~~~~~~~~~~~~

Every word accepted at the receive pins is classified by the first rule that
applies, in this order. A burst is open from its admitted start word until it
is closed.

1. A word with ``start`` while no burst is open begins a new burst. If
   ``rx_channel`` is above 63 or its remap entry is disabled, the burst is
   dropped whole and ``RX_DROPPED`` counts it. Its words are discarded,
   without being counted, up to and including its end word or its 8th word,
   whichever comes first. A start word ends the drop and is handled as a new
   burst, and words after the 8th fall under rule 2. Otherwise the burst is
   admitted and ``RX_BURSTS`` counts it.
2. A word without ``start`` while no burst is open is a stray word. It is
   discarded and ``RX_DISCARDED`` counts it.
3. A word without ``start`` while a burst is open is appended to it. With
   ``end`` it closes the burst. If it is the burst's 8th word and has no
   ``end``, it is written as the end word with the error flag and 32 bytes,
   and ``RX_TRUNCATED`` counts the burst. The words that follow are discarded
   up to and including the next end word, or up to the next start, and
   ``RX_DISCARDED`` counts each of them.
4. A word with ``start`` while a burst is open makes the switch close the
   open burst first, with a filler end word (data 0, 32 bytes, error flag),
   and ``RX_TRUNCATED`` counts it. The start word is then handled by rule 1.
   A filler never makes a burst longer than 8 words, because a burst of 8
   words is already closed.
5. A burst that is open while no word is accepted for 65 consecutive cycles
   in which ``rx_ready`` is high is closed by a filler end word with the
   error flag, and ``RX_TRUNCATED`` counts it. A word that arrives after
   exactly 64 such cycles is still appended to the burst. Cycles with
   ``rx_ready`` low neither count nor restart the count. While a start word
   is held for admission the count restarts, and it counts again from the
   last cycle in which the start word is held. Later words of that burst
   (without ``start``) are discarded up to and including its end word, and
   ``RX_DISCARDED`` counts them.
6. An end word with ``rx_bytes`` of 0 or above 32 closes the burst with the
   error flag and 32 bytes. ``RX_TRUNCATED`` does not count it.

A burst closed with the error flag leaves with ``tx_error`` high on its end
word, and ``TX_ERRORS`` of the output port counts it. A burst that is already
queued is never recalled, because it may have been granted and partly sent.

Queues and arbitration
~~~~~~~~~~~~~~~~~~~~~~

Each input has four queues, one per output port, with 64 words and
``DESC_DEPTH`` (8) descriptors each. A start word is admitted only when its
queue has room for 8 words and a free descriptor. Otherwise the switch holds
the start word until room appears, and the whole input waits. ``rx_ready`` is
low from the cycle after the start word is held, and up to two words taken
before that wait behind it. No admitted word is lost. ``VOQ_FILL[N][j]`` reads
the words held in queue j of input N, and the queue counts as above its
threshold while its fill is above ``VOQ_THRESHOLD[N][j]``.

When several inputs have bursts for one output, the arbiter prefers the queue
with the highest occupancy class (fill divided by 8, at most 7) and takes
turns among equals. A queue whose waiting burst has been passed over by 16
bursts of other inputs on its output is served ahead of every class, and its
input and output are kept for each other as they become free. At most one such
queue per input and per output is served this way at a time, and the others
wait their turn. With only one such queue, its burst leaves before the 19th
burst of another input that starts on its output after the edge that accepted
the waiting burst's start word. For a burst that waits behind others of its
queue, the count starts instead from the edge at which the queue's previous
burst started on the output, if that is later. The bound for several such
queues below counts from the same edge.

An input with several such queues serves them one burst at a time, so a queue
can also wait for up to three other queues of its input, and its output keeps
serving other inputs meanwhile. While every output holds ``tx_ready`` high and
every burst arrives without gaps, each of those turns ends within 14 cycles (a
burst in progress of up to 8 words and the arbiter's pipeline), and the waiting
burst leaves before the 61st burst of another input on its output (18 plus 14
for each of three other queues). A turn that waits for a stalled output lasts
as long as the stall, so no bound in bursts holds while outputs stall.

Flow control
------------

Every output N has a received calendar table, and every input N a transmit
calendar table. Table t = 2N + d holds the received calendar of port N for
d = 0 and its transmit calendar for d = 1. A table row holds eight one-byte
slots, and byte b of row r (bits 8b+7 to 8b) is slot 8r + b. In each slot,
bit 7 is the valid bit, bit 6 is 0 and bits 5:0 are the channel. A calendar is
1 to 1024 slots long (``FC_LENGTH[t]``).

Table enables
~~~~~~~~~~~~~

Each table has an enable bit t in ``FC_ENABLE`` and a length in
``FC_LENGTH[t]``, both cleared by a core reset. While a table is disabled the
switch never reads it, and you can read and write it over AHB. While it is
enabled, every AHB access to it gets an ERROR response. A write that clears an
enable bit is acknowledged only once the switch has stopped reading that
table, so the next access to the table is allowed. You must write the length
before the enable, because ``FC_LENGTH[t]`` cannot be written while table t is
enabled. A table enabled with a length of 0 ignores and counts every
received word, or sends no transmit word.

Received calendar
~~~~~~~~~~~~~~~~~

While table 2N is disabled, all 64 channel status bits of output N are XON,
and they stay XON after the enable until a word sets them. Once the table is
enabled, control word k after the latest ``cal_rx_first`` (k = 0 for the word
with ``first``) holds slots 16k to 16k+15, with bit i for slot 16k+i. For every
valid slot below the length, the status of that slot's channel of output N is
set to the bit. When two slots of one word name the same channel, the higher
slot wins. Invalid slots and slots at or above the length are ignored.

A word is ignored and counted in ``FC_RX_IGNORED[N]`` when the table is
enabled and the word comes before the first ``cal_rx_first`` after the enable,
or its first slot (16k) is at or above the length. Words that arrive while
the table is disabled are neither used nor counted.

Transmit calendar
~~~~~~~~~~~~~~~~~

While table 2N+1 is disabled, no transmit calendar word is sent on port N.
Once it is enabled, the switch sends words 0 to ceil(length/16) - 1 in order,
repeating, with ``cal_tx_first`` on word 0. With ``cal_tx_ready`` held high
the words follow at one word every two cycles. Bit i of word k is::

   valid(s) && s < length && status[port(c)][channel(c)] && !above[N][port(c)]

where s = 16k + i is the slot, c its input channel, ``port(c)`` and
``channel(c)`` come from ``REMAP[N][c]``, ``status`` is the received status of
that output channel, and ``above`` says whether queue ``port(c)`` of input N
is above its threshold. A disabled remap entry gives XOFF.

The switch follows the queue fill and the status with these delays, counted in
``clk_core`` cycles with ``cal_tx_ready`` high for the last 24 of them:

- Every transmit calendar word transferred 24 or more cycles after the edge
  that accepts, at the receive pins, the word that takes a queue above its
  threshold, or, for a queue that drains, after the edge that transfers at the
  transmit pins the word whose read took the queue to its threshold or below,
  shows the new state for the slots of that queue.
- Every transmit calendar word transferred 112 or more cycles after a received
  calendar word is accepted, or after the AHB response of a remap or
  ``VOQ_THRESHOLD`` write, shows the new status, mapping or threshold.

Words transferred earlier may show either the old or the new value. After the
``FC_ENABLE`` write that clears a transmit table is acknowledged, at most 10
more words leave on that port (the words already formed and held in the
partition).

AHB-Lite port
-------------

================== ==== ===== ==============================================
Signal             Dir  Width Description
================== ==== ===== ==============================================
``ahb_hsel``       in   1     Slave select
``ahb_haddr``      in   16    Byte address
``ahb_htrans``     in   2     Transfer type
``ahb_hwrite``     in   1     Write
``ahb_hsize``      in   3     Transfer size, must be 2 (32 bits)
``ahb_hburst``     in   3     Ignored
``ahb_hprot``      in   4     Ignored
``ahb_hwdata``     in   32    Write data
``ahb_hready``     in   1     Previous transfer complete
``ahb_hrdata``     out  32    Read data
``ahb_hreadyout``  out  1     Transfer done
``ahb_hresp``      out  1     Response, 1 is ERROR
================== ==== ===== ==============================================

The slave takes word accesses only. IDLE and BUSY transfers get an OKAY
response without wait states. Fabric registers and table writes complete
without wait states. A table write reaches the table one ``clk_fabric`` cycle
after its data phase, so any later read returns the written data. Core-domain
registers and table reads insert wait states while the access crosses to
``clk_core`` and back. There is no interrupt, so you poll ``STATUS``.

An access gets the two-cycle ERROR response of AHB-Lite, and has no effect,
when any of these holds:

- ``ahb_hsize`` is not 2, or the address is not a multiple of 4.
- The address is not in the register map (0x0014 to 0x001C among others).
- It writes a read-only register.
- It reads or writes a table whose enable bit is set, or any table while a
  BIST run is busy.
- It writes ``FC_LENGTH[t]`` while table t is enabled, or with a value of 0,
  above 1024, or with any of bits 31:11 set.
- It writes ``FC_ENABLE`` while a BIST run is busy.
- It writes ``BIST_CTRL`` while a BIST run is busy or any table is enabled.
- It accesses a core-domain register, or reads a table, while ``STATUS`` bit 0
  is set.

Register map
~~~~~~~~~~~~

In the addresses below, N is the port (0 to 3), t the table (0 to 7), c the
input channel (0 to 63), j the queue or output port (0 to 3), r the table row
(0 to 127) and h the half of the row. Fields not listed read 0 and are ignored
on writes. Every counter is 16 bits wide, saturates at 0xFFFF and is cleared
only by a core reset.

.. list-table::
   :header-rows: 1
   :widths: 22 20 8 8 6 36

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - fabric
     - RO
     - 
     - Reads 0x494C4B04
   * - 0x0004
     - ``STATUS``
     - fabric
     - RO
     - 0
     - Bit 0 core in reset, bit 1 BIST busy, bit 2 BIST done, bit 3 BIST
       fail, bit 4 BIST aborted
   * - 0x0008
     - ``BIST_CTRL``
     - fabric
     - WO
     - 
     - Writing 1 to bit 0 starts a BIST run. Reads 0
   * - 0x000C
     - ``BIST_RESULT``
     - fabric
     - RO
     - 0
     - Bits 7:0 table t failed, bits 11:8 partition N failed (any of its
       eight macros)
   * - 0x0010
     - ``FC_ENABLE``
     - core
     - RW
     - 0
     - Bits 7:0 table enables
   * - 0x0020 + 4t
     - ``FC_LENGTH[t]``
     - core
     - RW
     - 0
     - Bits 10:0 calendar length in slots, 1 to 1024
   * - 0x0040 + 4N
     - ``FC_RX_IGNORED[N]``
     - core
     - RO
     - 0
     - Received calendar words of port N ignored
   * - 0x1000 + 0x400N + 4c
     - ``REMAP[N][c]``
     - core
     - RW
     - 0
     - Bit 16 enable, bits 9:8 output port, bits 5:0 output channel
   * - 0x1100 + 0x400N + 4j
     - ``VOQ_THRESHOLD[N][j]``
     - core
     - RW
     - 32
     - Bits 6:0 fill threshold of queue j of input N, in words
   * - 0x1110 + 0x400N + 4j
     - ``VOQ_FILL[N][j]``
     - core
     - RO
     - 0
     - Bits 6:0 words held in queue j of input N
   * - 0x1200 + 0x400N
     - ``RX_BURSTS[N]``
     - core
     - RO
     - 0
     - Bursts admitted
   * - 0x1204 + 0x400N
     - ``RX_DROPPED[N]``
     - core
     - RO
     - 0
     - Bursts dropped at their start word
   * - 0x1208 + 0x400N
     - ``RX_TRUNCATED[N]``
     - core
     - RO
     - 0
     - Bursts closed by a filler word or at their 8th word
   * - 0x120C + 0x400N
     - ``RX_DISCARDED[N]``
     - core
     - RO
     - 0
     - Words discarded
   * - 0x1210 + 0x400N
     - ``TX_BURSTS[N]``
     - core
     - RO
     - 0
     - Bursts sent on transmit port N
   * - 0x1214 + 0x400N
     - ``TX_ERRORS[N]``
     - core
     - RO
     - 0
     - Bursts sent on transmit port N with ``tx_error``
   * - 0x8000 + 0x400t + 8r + 4h
     - ``TABLE[t]``
     - fabric write, core read
     - RW
     - kept
     - Half h = 0 is bits 31:0 of row r, h = 1 bits 63:32

The table contents are not initialized at power-up and survive a core reset.
``STATUS`` bit 0 is set no later than two ``clk_core`` and three
``clk_fabric`` cycles after ``rst_core_n`` falls, and stays set until at least
8 ``clk_core`` cycles and two ``clk_fabric`` cycles after ``rst_core_n``
rises. Poll it until it reads 0 before you access the core domain.

Memory BIST
-----------

A BIST run covers the 32 partition macros and the eight tables. You start it
by writing 1 to ``BIST_CTRL`` bit 0 while every table is disabled. ``STATUS``
bits 2 to 4 and ``BIST_RESULT`` are cleared at the start, and bit 1 is set
while the run is busy.

Each partition first admits no new burst (the next start word waits and
``rx_ready`` falls), lets its open burst finish and waits until its queues are
empty. It then runs March C- and shorter marches on several data backgrounds
and under the bit write mask over its eight macros, which takes about 5,500
cycles, and traffic resumes once it has finished. The buffer contents are
lost, which is harmless because the queues are empty. The tables are tested in
seven passes, each written on ``clk_fabric`` and read and compared on
``clk_core``, with address, inverted address, all-zero and masked backgrounds.

At the end ``STATUS`` bit 2 is set, bit 3 is set if any macro failed, and
``BIST_RESULT`` shows the failing tables and partitions. Bit 2, and bit 3
when a macro failed, may read 1 for up to four ``clk_core`` and four
``clk_fabric`` cycles before bit 1 clears, so wait for bit 1 to read 0 before
you read the result.

A reset of either domain during a run aborts it and sets bit 4. A start while
``STATUS`` bit 0 is set ends at once with bit 4 set. After an abort, bits 2
and 3 and ``BIST_RESULT`` are free, and you must start the run again. Bit 1
reads 1 in the first ``clk_fabric`` cycle after a fabric reset, and after an
abort until the core side has ended its part of the run (see
`Fabric reset alone`_).

Resets
------

No port accepts a transfer while the logic behind it is in reset.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears every queue, the arbiter, the crossbar and the flow-
control state. It disables every remap entry and every table, clears
``FC_LENGTH`` and the counters, and sets every threshold back to 32. Table
contents survive. ``rx_ready``, ``tx_valid`` and ``cal_tx_valid`` are low from
the third ``clk_core`` edge after ``rst_core_n`` falls until the core domain
leaves reset. ``rx_ready`` rises at the fifth ``clk_core`` edge after
``rst_core_n`` rises, or the sixth when the rise is close to an edge. A burst
cut on the transmit stream is not closed, and nothing leaves a transmit port
after the reset until the start word of a new burst. The fabric registers are
kept, except that ``STATUS`` bit 4 is set when a BIST run was busy.

Hold ``rst_core_n`` low for at least one ``clk_core`` cycle and at least
three ``clk_fabric`` cycles, with both clocks running. The fabric side must
see the reset before the core leaves it. After a shorter pulse a core-domain
write raised just after it can be answered ERROR and still take effect, and
with a slow ``clk_fabric`` (a period of about 10 ns or more) the fabric side
can miss the pulse altogether. ``STATUS`` bit 0 then never rises, table writes
keep getting ERROR and an access pending at the reset never ends.

After the reset ends, the first word that the switch accepts at a receive port
is handled as if no burst were open. While ``STATUS`` bit 0 is set, accesses
to core-domain registers and table reads get ERROR. Table writes are taken
once bit 0 reads 1, because the reset has disabled every table. Before that, a
write to a table that was enabled can still get ERROR. Once bit 0 reads 0,
every access is served normally.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

A fabric reset clears the AHB port, the fabric side of the clock-domain
bridge, ``STATUS`` bits 2 and 3 and ``BIST_RESULT``. It clears bit 4 as well,
unless the reset aborted a BIST run. While ``ahb_hresetn`` is low,
``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY, and no transfer is taken.
Traffic keeps flowing with the configuration that it had. A transfer whose
address phase is at the first ``clk_fabric`` edge that samples ``ahb_hresetn``
high is served. In that cycle, and until ``STATUS`` bit 1 reads 0 when the
reset aborted a BIST run, writes to ``FC_ENABLE`` and ``BIST_CTRL`` and table
accesses get ERROR. If that transfer goes to a core-domain register, it waits
with wait states until the core side has finished any access that the reset
abandoned.

An access that the fabric reset interrupted may or may not have taken effect.
If it was a write to ``FC_ENABLE``, accesses to a table that the write tried
to enable may get ERROR even though the core never took the enable. A read of
``FC_ENABLE`` restores the normal behaviour.

When requests meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two inputs send to one output
     - Whole bursts leave one after another, never interleaved. The order
       between the inputs follows `Queues and arbitration`_ and is otherwise
       free.
   * - Two input channels mapped to one output channel
     - Both leave on that output channel with their own data. The order
       between them is free, and the order within each input channel is kept.
   * - AHB write to a remap entry during a lookup of it
     - A burst uses the entry that it read at its start word for all its
       words. A start word accepted after the write's AHB response uses the
       new entry. For a start word accepted while the write is in progress,
       or accepted earlier and still waiting behind a start word held for
       room, old or new is free.
   * - AHB access to a table while it is enabled
     - ERROR, with no effect on the table.
   * - Disabling a table while it is read
     - The write is acknowledged once the reading has stopped.
   * - BIST start during traffic
     - Each input pauses at its next start word, the run proceeds once the
       partitions are empty, and traffic resumes after it. No word is lost.
   * - BIST start with a table enabled or a run busy
     - ERROR, and no run starts.
   * - Configuration write during a core reset
     - ERROR for core-domain registers. Table writes as in
       `Core reset alone`_.
   * - Configuration write during a fabric reset
     - Not taken, because the AHB port takes no transfer in reset.
   * - Core reset during a pending AHB access
     - An access whose response comes more than four ``clk_fabric`` and three
       ``clk_core`` cycles after ``rst_core_n`` falls ends with ERROR. An
       earlier one may end OKAY, and a write is still undone by the reset.
   * - Fabric reset during a pending AHB access
     - The access may or may not take effect.
   * - Reset of either domain during a BIST run
     - The run is aborted and ``STATUS`` bit 4 is set.
