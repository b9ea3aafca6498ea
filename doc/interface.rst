Interface
=========

The rge block is seen by the chip through five AXI4-Stream style interfaces, one clock, one reset and the scan
ports. Every transfer takes place on a rising edge of ``clk`` at which both ``valid`` and ``ready`` are high.
All multi-byte fields are little-endian, and byte ``i`` of a beat is ``tdata[8*i+7:8*i]``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - Asynchronous reset, active low
   * - ``rx_tdata``
     - in
     - 256
     - Receive stream data
   * - ``rx_tkeep``
     - in
     - 32
     - Byte enables, a prefix of at least one lane on the last beat and all ones on every other beat
   * - ``rx_tlast``
     - in
     - 1
     - Last beat of a packet
   * - ``rx_tuser``
     - in
     - 8
     - Connection index, constant over a packet; 255 marks a configuration packet
   * - ``rx_tvalid``, ``rx_tready``
     - in, out
     - 1, 1
     - Handshake
   * - ``buf_tdata``
     - in
     - 64
     - Host byte address of a posted 4 KiB page buffer
   * - ``buf_tvalid``, ``buf_tready``
     - in, out
     - 1, 1
     - Handshake
   * - ``pay_tdata``
     - out
     - 256
     - WRITE payload, lane ``j`` lands at host address ``{pay_tuser, 5'd0} + j``
   * - ``pay_tkeep``
     - out
     - 32
     - Lanes to be written
   * - ``pay_tuser``
     - out
     - 47
     - Host address bits 51 to 5 of the beat
   * - ``pay_tlast``
     - out
     - 1
     - Last beat of a burst of consecutive beats within one page buffer
   * - ``pay_tvalid``, ``pay_tready``
     - out, in
     - 1, 1
     - Handshake
   * - ``desc_tdata``
     - out
     - 128
     - Descriptor
   * - ``desc_tvalid``, ``desc_tready``
     - out, in
     - 1, 1
     - Handshake
   * - ``cred_data``
     - out
     - 32
     - Credit return
   * - ``cred_valid``, ``cred_ready``
     - out, in
     - 1, 1
     - Handshake
   * - ``scan_clk``
     - in
     - 1
     - Scan shift clock, 10 ns, used only while ``test_mode`` is 1
   * - ``test_mode``
     - in
     - 1
     - Selects ``scan_clk`` and bypasses the reset synchronizer; 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - Scan chain ends

Every input port goes to a register through at most a buffer, and every output port is driven by a register,
so no combinational path crosses the block.

Reset
-----

``rst_n`` is asserted low for at least 8 cycles of a running ``clk``. It passes through a two-flop synchronizer
inside the block on both edges, so its assertion and deassertion may be asynchronous to ``clk``, and the block
enters reset on the third rising edge of ``clk`` at which ``rst_n`` is low. From that edge until the block has
cleared its memories after the reset (128 cycles), ``rx_tready`` and ``buf_tready`` are low and ``pay_tvalid``,
``desc_tvalid`` and ``cred_valid`` are low. A transfer may still take place on each of those three edges, and is
lost with the block's state. A transfer may be offered in the first cycle in which a ``tready`` is high.

Reset returns the block to its initial state: every connection disabled, no message in progress, no posted
buffer held, every queue empty and every register at its reset value. There is one clock domain, so there is
no partial reset. Beats, buffers, descriptors and credit returns that were not transferred before reset are lost.

In test mode the synchronizer is bypassed. ``rst_n`` must be low while ``test_mode`` falls and for at least 8
cycles of ``clk`` after, because the registers hold shifted data until then.

Receive packets
---------------

Each packet on ``rx_`` is one SMB Direct data transfer message (the SMB Direct protocol specification, section
2.2.3, "Data Transfer Message") of the connection given in ``rx_tuser``. Packet byte ``n`` is lane ``n mod 32``
of beat ``n / 32``. The packet length is 32 times the number of beats before the last, plus the number of set
bits of the last beat's ``rx_tkeep``. Packets of different connections may follow each other on consecutive
beats in any order.

The block reads these header fields:

.. list-table::
   :header-rows: 1

   * - Offset
     - Size
     - Field
     - Use
   * - 2
     - 2
     - CreditsGranted
     - Passed to the transmit side on ``cred_``
   * - 8
     - 4
     - RemainingDataLength
     - Bytes of the message that follow this fragment
   * - 12
     - 4
     - DataOffset
     - Offset of the payload in the packet
   * - 16
     - 4
     - DataLength
     - Payload bytes in this packet

A packet is a fragment of an SMB2 message. The message's bytes are the payloads of consecutive accepted
fragments of one connection. A message starts with the first fragment of a connection that is not inside a
message, and ends with the fragment whose RemainingDataLength is 0. Its length is the first fragment's
DataLength plus RemainingDataLength, and must not exceed 1 MiB (1,048,576 bytes).

Fragment checks
~~~~~~~~~~~~~~~

A fragment of a connection that is disabled, or marked in error, is dropped whole and counted in ``DROPS``. It
returns no credit and causes no descriptor.

Otherwise the checks below are made in this order on the header, and the first that fails marks the connection
in error with the code given.

.. list-table::
   :header-rows: 1

   * - Check
     - Code
   * - The connection has a receive credit left
     - 1 ``NO_CREDIT``
   * - If DataLength is not 0: DataOffset is a multiple of 8, from 24 to 248
     - 2 ``BAD_OFFSET``
   * - If DataLength is not 0 and a message is in progress: DataLength is at most the expected remainder, and
       RemainingDataLength equals the expected remainder less DataLength
     - 3 ``BAD_REMAINING``
   * - If DataLength is not 0 and no message is in progress: DataLength plus RemainingDataLength is at most 1 MiB
     - 7 ``TOO_LONG``

A fragment that passes consumes one receive credit and returns it on ``cred_``. A fragment whose DataLength is 0
carries no payload (the SMB Direct keep-alive and credit grant, which may be 20 bytes long). Its DataOffset and
RemainingDataLength are not checked, and it leaves the message in progress, the partial lines and the
compound state as they were.

At the fragment's last beat, a fragment whose DataLength is not 0 must be exactly DataOffset plus DataLength
bytes long. If it is not, the connection is marked in error with code 4 ``BAD_LENGTH``; its payload up to that
point may already have been delivered, in whole lines of the message, and a message that this fragment ends may
be walked to its end or aborted.

Marking a connection in error reports one ``ERROR`` descriptor with the code, aborts the message in progress and
closes its open page buffer, if any, with an aborted ``PAGE`` descriptor after the ``ERROR`` descriptor. The
connection then drops its fragments until it is enabled again.

Receive credits
~~~~~~~~~~~~~~~

Each connection has a receive credit count, set when it is enabled. A fragment that passes the credit check
decrements it, and the block returns that credit on ``cred_``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Connection index
   * - 15:8
     - Credits returned, always 1
   * - 31:16
     - The fragment's CreditsGranted field

A credit return that is transferred on ``cred_`` adds one credit to its connection: the transmit side grants it to
the peer again. It is available to every fragment of that connection whose first beat is transferred on ``rx_``
8 or more cycles after the ``cred_`` transfer. For a fragment whose first beat comes earlier, it may or may not
be available. The count never goes below 0 and never exceeds 255.

Credit returns leave in the order in which their fragments were accepted.

Compound commands
-----------------

Each complete message is an SMB2 compound request (the SMB2 protocol specification, section 2.2.1.2, "SMB2
Packet Header - SYNC", and section 3.2.4.1.4, "Sending Compounded Requests"). The first header is at message
offset 0, and each header's NextCommand, if not 0, gives the offset of the next header from this one. The block
reads these fields, at offsets from the header:

.. list-table::
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 12
     - 2
     - Command
   * - 16
     - 4
     - Flags, bit 2 is SMB2_FLAGS_RELATED_OPERATIONS
   * - 20
     - 4
     - NextCommand
   * - 36
     - 4
     - TreeId
   * - 40
     - 8
     - SessionId

A header whose Command is 9 is an SMB2 WRITE request (the SMB2 protocol specification, section 2.2.21). For it
the block also reads:

.. list-table::
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 66
     - 2
     - DataOffset, from the start of the header
   * - 68
     - 4
     - Length
   * - 72
     - 8
     - Offset, the file offset of the first data byte
   * - 80
     - 16
     - FileId (persistent part at 80, volatile part at 88)

For a command with the related flag set that is not the first of its message, SessionId and TreeId are replaced
by those of the previous command, after its own replacement. For a related WRITE whose FileId is all ones, FileId
is replaced by that of the previous WRITE of the same message, after its own replacement, or left all ones if
there was none. Other fields, the ProtocolId and the
signature are not checked.

Chain errors
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Condition
     - Code
   * - The message is shorter than 64 bytes, or NextCommand is not 0 and is not a multiple of 8, is below 72,
       or places the next header less than 64 bytes before the message end
     - 5 ``BAD_CHAIN``
   * - A WRITE whose DataOffset is below 112, whose data extends past the next header or the message end, or
       whose data is followed by more than 7 bytes before the next header
     - 6 ``BAD_WRITE``
   * - A WRITE whose fields up to header offset 96 extend past the message end
     - 6 ``BAD_WRITE``

A chain error ends the walk of that message. The ``CMD`` descriptor of the offending command is still given,
with its last flag set, followed by the ``ERROR`` descriptor; a message shorter than 64 bytes gives the ``ERROR``
descriptor alone. Bytes after the last command of a message are ignored, and the 7-byte padding bound applies
only between a WRITE's data and a next header. A ``BAD_WRITE`` command gives no ``WRITE``
descriptor and no payload. Where both codes apply to one command, ``BAD_CHAIN`` is reported and no ``WRITE``
descriptor is given. Chain errors do not mark the connection in error, and its next message is walked as usual.

A command gives its ``CMD`` descriptor once its header has passed the walker up to byte 47. A WRITE that passes
the chain checks there gives its descriptors once its header has passed up to byte 95, the ``CMD`` descriptor
with its ``WRITE`` descriptor or ``BAD_WRITE`` error. When a message is aborted, the commands that have not
reached that byte give no descriptor.

Payload and page buffers
------------------------

WRITE data byte ``k`` (from 0 to Length - 1) belongs to file offset ``Offset + k`` and to file page
``(Offset + k) / 4096``. For each file page that a WRITE touches, in increasing order, the block takes the next
posted buffer, and byte ``k`` lands at host address ``buffer + ((Offset + k) mod 4096)``. Every buffer serves
exactly one file page of one WRITE, and each such page gets exactly one ``PAGE`` descriptor. A ``PAGE`` descriptor
appears on ``desc_`` only after every payload beat of its page has been transferred on ``pay_``.

A beat on ``pay_`` writes the lanes set in ``pay_tkeep`` to the host line given by ``pay_tuser``. A host line
may be written by more than one beat, with lanes that do not overlap. The order of beats of different pages, and
of beats of one page, is free. Bytes outside the data of a WRITE are never written.

Posted buffers
~~~~~~~~~~~~~~

Each transfer on ``buf_`` posts one page buffer, given by its host byte address. Bits 11 to 0 must be 0 and bits
63 to 52 must be 0; otherwise the buffer is discarded and reported with an ``ERROR`` descriptor of code 8
``BAD_BUFFER`` on connection 255. Buffers are used in the order in which they were posted, each once. Pages of different connections take
buffers in the order in which their data passes the splitter, so which buffer serves which page is free as seen
at the ports. The block holds up
to 258 buffers, and ``buf_tready`` is low while it holds that many. ``buf_tready`` is also low while 252 or more
discarded buffers wait for their ``ERROR`` descriptor, which can happen only while ``desc_tready`` or
``pay_tready`` holds the outputs back, or while traffic and discarded buffers together give more than one
descriptor a cycle. Every discarded buffer is reported. Posts and the refill of the frame prefetch share the
buffer RAM's one port, and the refill wins, so ``buf_tready`` can also be low for a few cycles after pages have
taken frames.

Admission reserves posted buffers for every page that beats already accepted could open. ``rx_tready`` is therefore
low while fewer than ``POST_RESERVE`` buffers are held that no page has taken. ``POST_RESERVE`` is 2 x
``RESIDUE_ENTRIES`` + 78, which is 86 at the default of 4, 94 at 8 and 102 at 12. Each connection with a WRITE page
open keeps one more buffer until that page's ``PAGE`` descriptor. The queue manager must therefore keep
``POST_RESERVE`` buffers, plus one for each such connection, posted and not yet returned (at most ``POST_RESERVE``
+ 128, 214 at the default), or offer a buffer whenever ``buf_tready`` is high. A WRITE never meets an empty buffer
queue.

Descriptors
-----------

Bits 3 to 0 of every descriptor give its kind, and bits 11 to 4 its connection (255 for ``CONFIG`` descriptors
and ``BAD_BUFFER`` errors).

.. list-table::
   :header-rows: 1

   * - Kind
     - Bits
     - Field
   * - 1 ``CMD``
     - 19:12
     - Command, bits 7 to 0
   * -
     - 20
     - Related flag of the header
   * -
     - 21
     - Last command of the message (NextCommand 0, or a chain error)
   * -
     - 63:32
     - TreeId after replacement
   * -
     - 127:64
     - SessionId after replacement
   * - 2 ``WRITE``
     - 32:12
     - Length
   * -
     - 127:64
     - Volatile part of FileId after replacement
   * - 3 ``PAGE``
     - 51:12
     - Host buffer address bits 51 to 12
   * -
     - 63:52
     - Offset in the page of the first byte
   * -
     - 76:64
     - Bytes written in the page, from 1 to 4096, or 0 in an aborted page
   * -
     - 77
     - Last page of the WRITE, 0 in an aborted page
   * -
     - 78
     - Aborted: the message was aborted before every byte of the page had passed the walker
   * - 4 ``ERROR``
     - 15:12
     - Error code
   * - 5 ``CONFIG``
     - 19:12
     - Opcode of the command answered
   * -
     - 27:20
     - Bits 15 to 8 of the command answered (connection index or register address)
   * -
     - 28
     - Command refused
   * -
     - 63:32
     - Value read by a ``READ_REG`` that is not refused, otherwise 0

Every other bit is 0.

For each command of a message, in order, the block gives a ``CMD`` descriptor, then for a WRITE a ``WRITE``
descriptor and then the ``PAGE`` descriptors of its pages in page order. The descriptors of one connection come
in the order of its messages. The descriptors of different connections interleave in the order in which their
data passed the walker, which is free as seen at the ports. A configuration response follows every descriptor
caused by traffic accepted before its packet, except descriptors that wait for bytes of a partial line of a
message in progress, which may come after it.

Configuration
-------------

A packet on connection 255 is a configuration packet. It holds 8-byte commands at packet offsets 0, 8, 16 and
so on; trailing bytes that do not form a whole command are ignored. The block waits until all traffic accepted
before the packet has passed the walker, except the partial line of a message in progress, which waits for its
connection's next fragment. ``ENABLE`` and ``DISABLE`` discard that line. The block then executes the commands
in order, and answers each command but ``NOP`` with one ``CONFIG`` descriptor. While a configuration beat waits or executes, ``rx_tready`` is low.
Because ``rx_tready`` is registered, one further beat may be transferred after a configuration beat; it is held
and processed after the commands.

``ENABLE`` and ``DISABLE`` wait until every queued credit return has been transferred on ``cred_``, so a return
of a slot's previous owner never credits the connection that is given the slot. ``cred_ready`` held low therefore
delays them.

.. list-table::
   :header-rows: 1

   * - Opcode (bits 7:0)
     - Command
     - Other bits
   * - 0
     - ``NOP``
     -
   * - 1
     - ``ENABLE``
     - 15:8 connection, 22:16 context slot, 31:24 receive credits
   * - 2
     - ``DISABLE``
     - 15:8 connection
   * - 3
     - ``WRITE_REG``
     - 15:8 register address, 63:32 value
   * - 4
     - ``READ_REG``
     - 15:8 register address

``ENABLE`` first does what ``DISABLE`` does, then enables the connection with the given slot and credits, no
message in progress, no error mark, no partial line, no credit return pending and a cleared compound context.
``DISABLE`` aborts the connection's message in progress, closing its open page buffer with an aborted ``PAGE``
descriptor ahead of the ``CONFIG`` response, and disables it. Up to 128 connections may be enabled at once, and
each must have a context slot that no other enabled connection has; the block does not check this, and two
enabled connections on one slot corrupt each other's compound state. ``ENABLE`` or ``DISABLE`` of connection 255,
an unknown opcode, an unknown register or a write to a read-only register is refused, with no other effect.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0
     - ``ID``
     - read
     - ``0x52474531``
     - Block identifier
   * - 1
     - ``SCRATCH``
     - read, write
     - 0
     - Free for software
   * - 2
     - ``ERRORS``
     - read
     - 0
     - ``ERROR`` descriptors queued for ``desc_``, saturating at ``0xFFFFFFFF``. A ``READ_REG`` counts every
       ``ERROR`` descriptor ahead of its response except ``BAD_BUFFER`` errors queued in the three cycles before
       the response
   * - 3
     - ``DROPS``
     - read
     - 0
     - Fragments dropped on disabled or marked connections, saturating at ``0xFFFFFFFF``

Throughput
----------

With every output ready, the block accepts one beat per cycle as long as all of these hold:

- No more than ``RESIDUE_ENTRIES`` connections hold a partial line at a time.
- Every fragment but the last of a message is at least two beats long.
- Fragments of one beat on connections whose context slots share bit 0 are at least two cycles apart.
- Slot changes between context slots that share bit 0 come at most one in two cycles on average, in bursts of
  at most two, so that any n consecutive cycles hold at most (n + 2) / 2 of them, and none of them comes in the
  cycle before or after a slot change between slots that differ in bit 0.
- Any n consecutive message lines, in the order in which they pass the walker, give at most n + 4 descriptors,
  ``ERROR`` descriptors of discarded buffers included, and open at most n + 5 pages.

``desc_`` carries one descriptor a cycle, so traffic that gives more than one descriptor a line on average is
held back by ``rx_tready``. The buffer RAM has one port for posts and for the frames that pages take, so the
block opens at most one page in two cycles on average while buffers are posted at the same rate.
When more connections than ``RESIDUE_ENTRIES`` hold partial lines, each spill of a partial line costs one
cycle.

A slot change is a message line of a connection other than that of the line before it. It reads the context of
the new slot and writes back that of the old one, each in the context RAM that bit 0 of the slot selects, so
slot changes between slots that differ in bit 0 can follow each other in every cycle. Slot changes are counted
in the cycles in which their lines pass the walker. The walker takes one line a cycle in order, a fixed number
of cycles after the beat that completes it, or later while lines ahead of it wait. Lines wait after a beat that
ends a message gives two, and slot changes that were apart at ``rx_`` can then pass the walker in consecutive
cycles.

Staging capacity
~~~~~~~~~~~~~~~~

While ``pay_tready`` is low, receive beats are still accepted as long as the payload staging and its run table
have room, and ``rx_tready`` falls once either is full. The number of host lines held by then depends on how the
lines of different connections interleave, because each run of consecutive host lines of one page takes one
entry of the run table. The run table has 42 entries more than the reserve that admission keeps in it (128 at the
default), so the interleaved figure holds at every size. The staging buffer keeps its 256 lines while its
line reserve grows with ``RESIDUE_ENTRIES`` (Specification, Size), so the one-connection figure falls at 8 and 12.
The bench runs ``staging_full`` and ``staging_interleaved`` measure the streams at the default, and the
residue-size simulation (``make residue``) at 8 and 12, on the RTL of commit 9d5f17a.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Stream while ``pay_tready`` is low, ``RESIDUE_ENTRIES``
     - 4 (default)
     - 8
     - 12
   * - One connection, WRITE data in long runs (``staging_full``, at least 256 less the line reserve)
     - 199
     - 189
     - 183
   * - Two connections alternating 40-byte WRITE fragments at odd file offsets (every host line starts a run),
       held low from reset (``staging_full``)
     - 72
     - 71
     - 70
   * - The same stream, mean of six stalls during traffic (``staging_interleaved``), at least 68
     - 74.2
     - 74.5
     - 72.7

Once ``pay_tready`` rises, a read of the staging wins over a write to the same macro, so staged lines drain
while traffic goes on. In the bench run ``backpressure``, eight connections with fragments of one or two host
lines and a stall of 150 cycles drained in 112 cycles after the stall ended (commit 3c70e68).
