Cine ring and pane buffer ownership
===================================

The cine ring controller (``cine_ring_ctrl``, clk_sdram) owns the physical cine slots in SDRAM and the
three buffers of each pane. It hands a slot to the ring writer for each incoming volume, tells the loader
which slot holds the record to load, accepts or rejects the host's replay selection, and moves pane
buffers between the frame-buffer writer and the video fetcher. It moves no data itself. Every client
talks to it with one-cycle request pulses and gets one-cycle response pulses back.

Slots, positions and records
----------------------------

There are ``RING_SLOTS`` physical slots (377 full, 6 in the CI configuration) and ``RING_SLOTS - 1``
ring positions. Committed record R lives at position R mod (``RING_SLOTS - 1``). A table maps each
position to a physical slot, and the one slot that is in no table entry is the out slot. After a reset
the table is the identity and the out slot is the last slot.

Record numbers are 32 bits. The first volume committed after an SDRAM reset is record 0, and each commit
adds one. The newest record is the last one committed. Records are selectable for replay when they are
among the newest ``RING_SLOTS - 2`` (the window) or when they are the pinned record. The oldest record
still in the ring is never selectable, because its position is the one the writer fills next.

The pin protects one record from the writer. It is set in two ways:

* a replay selection that is accepted pins the selected record;
* a load in live view pins the newest record, the one being loaded.

When the writer begins a volume at a position that holds the pinned record, the controller swaps that
table entry with the out slot. The writer gets the former out slot, and the pinned record stays in its
own slot outside the ring for as long as it is pinned. When the pin moves, the old pinned slot simply
becomes the out slot again. Because a load always reads the pinned record, the one spare slot protects
both a frozen replay and a load in progress.

Messages
--------

Ring writer
~~~~~~~~~~~

``wr_begin`` asks for a slot for the next record. The controller answers ``wr_grant`` with ``wr_slot``,
taking the spare slot if the position holds the pinned record. The writer then fills the slot and sends
``wr_commit`` after its last SDRAM write, or ``wr_abort``. A commit makes the record the newest and moves
the writer to the next position. An abort leaves the position where it was, so the next ``wr_begin``
gets the same slot. The writer is never refused or stalled.

Loader
~~~~~~

``ld_req`` carries ``ld_force`` and the record that the beam memories hold (``ld_have_valid``,
``ld_have_record``). The target is the pinned record in replay and the newest record in live view. The
answer ``ld_resp`` gives ``ld_status``, ``ld_record`` and ``ld_slot``.

.. list-table::
   :header-rows: 1

   * - Status
     - Condition
     - Effect
   * - 0, none
     - live view and no record committed yet
     - none
   * - 1, unchanged
     - not forced, not the first load since an SDRAM reset, and the held record is the target
     - none
   * - 2, loading
     - every other case
     - slot marked as read; in live view the pin moves to the target

The loader sends ``ld_done`` when it stops reading the slot, whether the load completed or was
abandoned. Only then can the controller serve a selection.

Host replay
~~~~~~~~~~~

``sel_req`` with ``sel_replay`` low selects live view and is always accepted. It leaves the pin where it
is. With ``sel_replay`` high, ``sel_record`` is accepted when it is the pinned record or lies in the
window, that is ``newest - sel_record < RING_SLOTS - 2`` with no borrow. An accepted record is pinned and
replay becomes active. A rejected request changes nothing. The response ``sel_resp`` with
``sel_accepted`` is withheld while a load is reading a slot and is given after the ``ld_done`` of that
load. A selection waits for one volume read at most (about 1.5 ms, see :doc:`overview`): the read in
progress when it arrives, or the read of a load request that is served ahead of it (see Serving order).

Pane buffers
~~~~~~~~~~~~

Each pane has three buffers, each FREE, WRITING, READY or SHOWN. There is at most one WRITING buffer in
the whole controller, and at most one READY and one SHOWN buffer per pane, so a FREE buffer always exists
for the writer.

.. list-table::
   :header-rows: 1

   * - Message
     - Transition
   * - ``fb_begin`` (``fb_pane``), answered by ``fb_grant`` (``fb_buffer``)
     - lowest FREE buffer of the pane to WRITING
   * - ``fb_done``, sent after the last SDRAM write of the plane has completed
     - WRITING to READY, the pane's previous READY to FREE
   * - ``fb_abort``, sent after every write already issued has completed
     - WRITING to FREE
   * - ``frame_begin``, answered by ``frame_grant``
     - for each pane with a READY buffer, SHOWN to FREE and READY to SHOWN; ``shown_valid`` and
       ``shown_buffer`` give the SHOWN buffer of each pane (two bits per pane)

A pane that has never been completed since the last SDRAM reset has ``shown_valid`` low and shows the
background. A ``fb_begin`` for pane 3 gets no grant.

Resets and fences
-----------------

An SDRAM reset (``rst``) clears everything: record numbering restarts at 0, the pin and replay are
dropped, every pane buffer is FREE and every pending request is discarded. The table is then rewritten
to the identity, one entry per cycle (``RING_SLOTS - 1`` cycles, 3.8 us full size). Requests that arrive
during this walk are held and served after it.

Each client group has a fence input, driven by the reset of that client's own side of its crossing.
While a fence is high the controller serves no request of that client, drops its pending requests and
releases what it held.

.. list-table::
   :header-rows: 1

   * - Fence
     - Connect to
     - Effect
   * - ``wr_fence``
     - reset of the ring writer (link fence)
     - pending begin, commit and abort dropped; the position does not advance
   * - ``ld_fence``
     - reset of the sdram side of the render crossing
     - pending request and done dropped; the read is released; the pin stays
   * - ``fb_fence``
     - reset of the sdram side of the render crossing
     - pending plane messages dropped; the WRITING buffer goes to FREE
   * - ``frame_fence``
     - reset of the sdram side of the pixel crossing
     - pending frame start dropped; buffers unchanged

A fence outranks a request served in the same cycle. A commit that is still pending when ``wr_fence``
rises is lost with the rest of the volume.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst``
     - in
     - 1
     - clk_sdram and the SDRAM domain reset (active high, synchronous release)
   * - ``wr_begin``, ``wr_commit``, ``wr_abort``
     - in
     - 1
     - ring writer requests
   * - ``wr_grant``, ``wr_slot``
     - out
     - 1, ``SLOT_BITS``
     - slot for the next record
   * - ``ld_req``, ``ld_force``, ``ld_have_valid``, ``ld_have_record``
     - in
     - 1, 1, 1, 32
     - load request
   * - ``ld_resp``, ``ld_status``, ``ld_record``, ``ld_slot``
     - out
     - 1, 2, 32, ``SLOT_BITS``
     - load response
   * - ``sel_req``, ``sel_replay``, ``sel_record``
     - in
     - 1, 1, 32
     - host selection
   * - ``sel_resp``, ``sel_accepted``
     - out
     - 1, 1
     - selection response
   * - ``fb_begin``, ``fb_pane``, ``fb_done``, ``fb_abort``
     - in
     - 1, 2, 1, 1
     - frame-buffer writer
   * - ``fb_grant``, ``fb_buffer``
     - out
     - 1, 2
     - buffer for the plane
   * - ``frame_begin``
     - in
     - 1
     - video fetcher at row 0 of a frame
   * - ``frame_grant``, ``shown_valid``, ``shown_buffer``
     - out
     - 1, 3, 6
     - buffers to show in the frame
   * - ``newest_valid``, ``newest_record``, ``replay_active``, ``records_committed``
     - out
     - 1, 32, 1, 32
     - status
   * - ``ld_done``
     - in
     - 1
     - loader stopped reading its slot (added)
   * - ``wr_fence``, ``ld_fence``, ``fb_fence``, ``frame_fence``
     - in
     - 1
     - client held in reset (added)

Serving order
-------------

Requests are captured in one pending register per kind and served one per cycle. The ring side serves
in the order volume end, begin, load done, selection, load request, with one exception. A load request
that is pending, or arrives, in a cycle in which a selection is served goes ahead of the next selection.
The register ``load_first`` holds this until the load request is served or ``ld_fence`` drops it. A
selection still waits while a slot is being read. A load request therefore waits behind one selection
at most, and a selection waits for one volume read at most, so a host that selects again on every reply
cannot hold loads off and a loader cannot hold selections off. The pane side serves plane end, plane
start and frame start in that order.

A ring request other than ``ld_done`` is served only when no ring request was served, and no ``ld_req``
or ``sel_req`` arrived, in the two cycles before. A pane request is served only when no pane request was
served, and no ``fb_begin`` arrived and ``fb_fence`` did not rise, in the cycle before. A fence held
high changes the buffers in its first cycle only, so the frame start is served through a render reset
and the buffers on screen stay there. With nothing else pending the
response follows the request pulse after these cycles:

.. list-table::
   :header-rows: 1

   * - Request
     - Response
     - Cycles
   * - ``wr_begin``
     - ``wr_grant``
     - 2
   * - ``ld_req``
     - ``ld_resp``
     - 4
   * - ``sel_req``
     - ``sel_resp``
     - 4
   * - ``fb_begin``
     - ``fb_grant``
     - 3
   * - ``frame_begin``
     - ``frame_grant``
     - 2

``wr_commit``, ``wr_abort``, ``fb_done`` and ``fb_abort`` take effect two cycles after their pulse, and
a ring request that follows another ring request waits two more cycles.

Load answer bound
~~~~~~~~~~~~~~~~~

Once the table walk after an SDRAM reset is over, ``ld_resp`` follows ``ld_req`` within 11 + 3W cycles
of clk_sdram, where W is the number of ring writer requests served in between. Counting the cycle of the
``ld_req`` pulse as cycle 0, the longest chain of events that delay the serve is the following.

.. list-table::
   :header-rows: 1

   * - Event
     - Earliest serve after it
   * - ``ld_req`` itself, a change in cycle 0
     - cycle 3
   * - the host's pending ``sel_req`` arriving in cycle 2
     - cycle 5
   * - that selection served in cycle 5, ahead of the load (``load_first`` is set)
     - cycle 8
   * - the host's next ``sel_req``, sent on the reply, arriving in cycle 7
     - cycle 10
   * - each writer request, served first in a quiet cycle
     - 3 cycles later

The load is served in cycle 10 + 3W at the latest and ``ld_resp`` follows in the next cycle. No further
selection can be served before it, because ``load_first`` is set, and the host sends no third request
while its second waits. No read delays the chain: the volume reader sends ``ld_req`` at least one cycle
after the ``ld_done`` of its previous read, ``ld_done`` is served within two cycles of its pulse, and so
``reading`` is clear by cycle 3. A ring writer that receives a volume carrying data spends far longer
than this bound between the begin and the end of that volume, so W is at most two (the end of one
volume and the begin of the next). The bound is therefore 17 cycles
(170 ns at 100 MHz), against 4 with the ring idle. Outside the bound are the table walk
(``RING_SLOTS - 1`` cycles after an SDRAM reset), during which requests are held, and a link stream of
empty volumes (see Open items).

A selection that waits for a read gets ``sel_resp`` within 5 + 3W cycles of the ``ld_done`` pulse that
ends it. The loader's next request can arrive one cycle after ``ld_done``, but ``load_first`` is clear
then, because it was cleared when the load that started the read was served.

Implementation
--------------

Every request is served in a single clock step. The table reads (one for the writer's position, one for
the load position), the swap test, the load decision, the replay window test and the pane buffer
searches are registered from the current state ahead of the step. The table is held in two DP16KD
block RAMs, one per read, and each read passes two registers, because the block RAM output takes 5 ns
of the 7.5 ns cycle at 133 MHz. A request is served only after the state it reads has been unchanged
for as many cycles as these registers take (two on the ring side, one on the pane side), so every
registered value equals what the step would compute from the current state. The ring side of this
argument is checked cycle by cycle in ``formal/cine_ring_cycle.m`` (see Model checking).

The full-size configuration (``RING_SLOTS`` 377) was synthesized with Yosys ``synth_ecp5 -nowidelut``
and placed and routed on its own with nextpnr-ecp5 (LFE5U-85F, speed 7, CABGA554, static placer, 133 MHz,
ports on unconstrained pins).

.. list-table::
   :header-rows: 1

   * - Resource or figure
     - Value
   * - LUT4 (after synthesis)
     - 595
   * - TRELLIS_COMB (after placement, carry halves included)
     - 759
   * - DP16KD
     - 2
   * - Flip-flops
     - 413
   * - CCU2C
     - 67
   * - Routed maximum frequency of clk, seeds 1 and 2
     - 142.2 and 145.0 MHz (target 133 MHz)

The critical path runs from the pending selection record through the window arithmetic to the registered
window position.

Model checking
--------------

The protocol was checked with Rumur before the RTL was written, with two models at message level. A
message that a state does not expect is an error, the verifier also reports a state with no enabled rule,
and liveness properties require that a waiting client can always be answered. A third model follows the
ring side of the RTL cycle by cycle.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Verifier time
   * - ``formal/cine_ring.m``
     - 3 positions, 4 slots, window 2, 4 old-record labels, 3 faults
     - 270,533
     - 1,577,454
     - 10 s
   * - ``formal/pane_buffers.m``
     - 2 panes, 3 buffers, 3 faults
     - 218,484
     - 1,026,836
     - 9 s
   * - ``formal/cine_ring_cycle.m``
     - 4 slots, 4 records, 1 fault cycle
     - 1,063,368
     - 5,415,392
     - 149 s
   * - ``formal/pane_buffers_cycle.m``
     - 2 panes, 3 buffers, 2 fault cycles
     - 194,703
     - 1,156,055
     - 21 s

Times are for two threads, with the C verifier built by ``cc -O2 -mcx16``. Compilation adds about 5 s
per model. The figures of ``formal/cine_ring_cycle.m`` are from ``make model`` at commit a3be6a3 and
those of ``formal/pane_buffers_cycle.m`` from ``runs/ring-cycle-model.md``. ``make model`` runs the four
models, the eleven broken copies listed below and five reachability checks, each verifier limited to five
minutes. At a3be6a3 its verifiers took 321 s in all (20 passed, 0 failed). ``make test-formal`` runs the
four models alone, the cycle-level models in their short configurations, in 1 min 26 s at a3be6a3, which
is short enough for CI. Both fail when rumur or the compiler is missing, when a property fails or when a
verifier runs out of time.

The ring model contains the controller, the SDRAM contents of every slot, the ring writer, the loader
with the record held by the beam memories, the host, and three faults (SDRAM reset, render reset and
writer fence), each of which can strike in any state. It checks that:

* a slot is never written while the loader reads it or while it holds the pinned record;
* the loader always reads a complete committed record, the one it was granted;
* an "unchanged" answer is given only when the beam memories hold the target;
* every record of the window and the pinned record are intact, however many volumes are written;
* a selection is accepted exactly when the record is in the window or pinned, and the record is intact;
* the writer, the loader and the host can always be answered.

The pane model contains the controller, the frame-buffer writer with its last SDRAM write in flight, the
video fetcher, and SDRAM reset, render fence and pixel fence. It checks that a READY or SHOWN buffer is
never written, that the writer always finds a FREE buffer, that a frame shows only complete buffers that
stay unchanged during the frame, that an aborted buffer never becomes READY, and that each frame start
shows the newest complete buffer of each pane.

Abstractions
~~~~~~~~~~~~

Record numbers are held as ages relative to the next record. A record that falls out of the ring gets one
of four labels, so that it still compares equal only to itself, and old data that nothing refers to is
turned into garbage. Slots are a scalarset and the table is kept rotated to the writer's position. The
first version of the ring model, without these reductions, explored 37,957,230 states in 13.6 minutes.
The reductions are exact, so the smaller model leaves out no behaviour of the larger one.

The models leave out:

* wrap of the 32-bit record number, which takes 5.4 years at 25 volumes a second;
* more than three faults in one run;
* the render-side handshake, which is represented by the fences being seen by client and controller in
  the same cycle;
* the burst structure of a plane, represented by one SDRAM write whose completion the writer waits for.

Cycle-level models
~~~~~~~~~~~~~~~~~~

``formal/cine_ring_cycle.m`` holds the ring side of ``cine_ring_ctrl`` register for register, and one
rule step is one cycle of clk_sdram. It contains the position table, the out slot, the pin, ``fresh``,
``reading``, the replay and record registers, the pending request registers, ``load_first``,
``ring_recent``, the two registers of each table read, and the registered swap, load and window tests. The serve conditions,
their priority and the capture of requests are those of the RTL, and the selection arithmetic is done on
fields as wide as the RTL's (two bits of position at four slots). Each rule is one combination of
inputs for that cycle:

.. list-table::
   :header-rows: 1

   * - Client
     - Inputs in one cycle
   * - ring writer
     - none, ``wr_begin``, ``wr_commit``, ``wr_abort``, or ``wr_fence``
   * - loader
     - none, ``ld_req``, ``ld_req`` with ``ld_force``, ``ld_done``, or ``ld_fence``
   * - host
     - none, live selection, replay selection of any record number the model holds, or ``rst``

Each client keeps one request outstanding, acts on a response in the cycle after it (as
``ring_writer`` and ``volume_reader`` do), and can otherwise wait any number of cycles before its next
message. The loader sends a request without ``ld_force`` only when the beam memories hold a complete
record. A fence or reset lasts one cycle and resets its client in the same cycle. The SDRAM contents
are held as the record number in each slot, written when the writer sends ``wr_commit`` and spoiled from
its grant until then.

The model uses four slots (three positions, window two) and at most four committed records. Four slots
is the smallest size at which a selection can pin a record other than the newest, so the position
arithmetic wraps, and every kind of request can meet every other in the same cycle. The fourth record
is written after the ring has wrapped, into the spare slot when the pin holds its position. A run has at
most one fault cycle (SDRAM reset, writer fence or loader fence) in the full configuration and none in
the short one. The model checks that:

* the table and the out slot always form a permutation of the slots after the table walk;
* the newest and next positions follow the record numbers;
* every record of the window is intact in its table slot, and the pinned record in its slot;
* the writer never holds a slot that the loader reads or that holds the pinned record, and a grant or
  response never reaches a client that has no request outstanding;
* a slot being read holds the pinned record, and stays unchanged until ``ld_done``;
* a load answer names the selected record in replay and the newest record in live view, its slot holds
  that record, and "unchanged" is given only when the beam memories hold it from after the last reset;
* a selection is accepted exactly when, at the cycle it is served, the record is in the window or pinned;
* between a load request and the cycle it is served, at most one selection is served;
* the writer, the loader and the host can always be answered.

``formal/pane_buffers_cycle.m`` does the same for the pane side: the buffer states, ``fb_writing``, the
pending registers, ``pane_quiet`` and the registered free and ready searches, with the frame-buffer writer
and the video fetcher as clients, ``fb_fence``, ``frame_fence`` and ``rst``. It uses two panes of three
buffers, because the panes are coupled only through the single WRITING buffer and the frame start. It
allows at most two fault cycles per run (one in the short configuration). It checks that one buffer at
most is WRITING, that a pane has at most one READY and one SHOWN buffer, that the writer always finds a
FREE buffer, that READY and SHOWN buffers hold complete planes, that a buffer on screen is never written,
and that a frame start shows the READY buffer of each pane, or else its SHOWN buffer, as they stand in the
cycle the frame start is served.

Both models clear a register while no serve can read it before it is refilled, so that states that
differ only in such values are merged. These are the value outputs between their pulses, the fields of a
request that is not pending, and the registered tests that only its serve reads. A serve needs its request
captured first, and the registered tests are then computed again from the state of the capture cycle or
later, so the clearing does not change any response.

To show that the environment is not over-constrained, ``make model`` also adds to the short
configurations an invariant that must fail for each of five states: a commit after a spare slot swap, a
pin at a window position that wrapped, a selection held by a read while the ring is still, a selection
held by a waiting load request, and a pane with READY, SHOWN and WRITING buffers at once. An unreachable
state given in the same way was seen to fail this check.

No counterexample was found against the RTL. The broken copies below each lose one timing or priority
rule of the RTL, and each is caught:

.. list-table::
   :header-rows: 1

   * - Rule removed
     - Counterexample
   * - two still cycles on the ring side (one instead)
     - a begin served two cycles after a commit gets the slot read for the old position and writes over
       the newest record (``window records intact``)
   * - ``ld_req`` and ``sel_req`` counted as changes
     - a selection served the cycle after it arrives uses the window test of the previous request, and a
       record not yet committed is pinned (``pinned record intact``)
   * - ``fb_begin`` counted as a change
     - a plane start is served with the free search of the previous pane, and a buffer on screen is given
       to the writer (``pane on screen is not written``)
   * - a still cycle before a frame start
     - a frame start served right after a plane end shows the buffers from before the plane end
       (``frame does not show the newest complete buffer``)
   * - ``load_first`` in the selection serve
     - a host that selects again on the reply has a second selection served while the same load
       request waits (``load request waits behind two selections``)

The cycle-level models leave out:

* the SDRAM data path, bursts and arbitration, so a read burst still in flight when ``ld_fence`` releases
  the slot, or a write burst after ``fb_fence``, is not represented;
* the 32-bit width of record numbers, which are small integers here, and the full-size table;
* the other clock domains and their crossings. The host crossing reset (``xrst_sdram_ctrl``) has no
  input on the controller and is not modelled, and the render and link crossings appear only as their
  fences at the controller ports;
* a fence or reset longer than one cycle except as repeated fault cycles, and two faults in one cycle;
* fairness beyond the order of selections and load requests. The liveness properties say that a waiting
  client can always still be answered, not that it will be. The order of selections and load requests is
  checked as a safety property above, and the load answer bound in cycles by the unit testbench;
* the third pane, and a ``fb_begin`` for pane 3.

Decisions
---------

The following rules were not fixed by the architecture and were settled while writing the models.

* A live load pins the record it loads. Without this, a loader reading the newest record while the
  writer wrapped around the ring would have its slot overwritten, and a second spare slot would be needed
  to protect both a replay and a live load.
* A selection is held until the current read ends. Moving the pin during a read would leave the record
  being read unprotected.
* A load request that waits while a selection is served goes ahead of the next selection. Without this
  a host that selects again on every reply holds loads off for as long as it keeps doing so.
* The first load after an SDRAM reset is always performed. Record numbers restart at 0, so the number
  held by the render domain may name a different volume after the reset.
* The window test requires ``sel_record`` not above the newest record. With unsigned subtraction alone, a
  request for record 0xFFFFFFFF after one commit would be accepted.
* A selection of live view does not release the pin. The pin moves at the next live load.
* The loader reports the end of every read (``ld_done``), and each client group has its own fence
  input. Without them a grant lost to a reset would leave a slot or buffer held for ever.
* The frame-buffer writer sends ``fb_done`` or ``fb_abort`` only after its issued writes have completed.
  After a render fence the burst already accepted by the SDRAM controller (at most 2.6 us) completes
  before the next plane start, because the render domain reloads a volume (at least 0.43 ms) before it
  renders again.

Counterexamples and tests
-------------------------

Each rule above was removed in a copy of the model, and the verifier found the counterexample listed.
The same faults are planted in copies of the RTL, and the unit testbench must fail on each.
``make model`` runs the model copies and ``make test-ring`` the RTL copies.

.. list-table::
   :header-rows: 1

   * - Rule removed
     - Counterexample
     - Testbench case
   * - spare slot swap
     - the writer wraps while the loader reads the newest record and writes over it
       (``pinned record intact``)
     - live read held while the writer wraps; render reset during a long cine freeze
   * - selection held during a read
     - the pin moves to another record during a read, and the read slot is given to the writer
       (``read slot holds the pinned record``)
     - random traffic; the directed case (selection waits for the read in progress) no longer fails on
       it, because its writer now keeps the ring busy until the read ends
   * - forced first load after an SDRAM reset
     - record 2 is held by the beam memories, the SDRAM is reset, a new record 2 is committed and the
       loader is told "unchanged" (``a record from before the sdram reset was compared``)
     - sdram reset forces the next load
   * - window lower bound
     - a record not yet committed is selected (``selected record is not intact``)
     - replay window bounds
   * - plane end after the last write
     - a pane is made READY with its last write still in flight
       (``plane made ready before its last write``)
     - none in this unit, the rule binds the frame-buffer writer
   * - WRITING buffer freed by a render fence
     - the writer restarts after a fence and finds its old buffer still WRITING
       (``plane start while a plane is being written``)
     - pane buffer exchange
   * - load ahead of the next selection
     - a second selection is served while a load request waits
       (``load request waits behind two selections``)
     - loads between back-to-back selections

The design-review case of a render reset during a long cine freeze is run as its own test. The oldest
selectable record is selected and loaded, three ring lengths of volumes are then written, the render
domain is reset and a forced load is requested. The test checks that the same record is granted in the
same slot and that the slot was never written.

Unit testbench
--------------

``tb/unit/ring/ring_tb.sv`` runs in Icarus Verilog. It drives every client with the seven directed cases
above and then with random traffic from all clients at once, with SDRAM resets, render resets, writer
fences and pixel fences injected. A reference model in the testbench keeps the record held in each slot
and the buffer states, applies each request at the cycle where the controller serves it, and checks
every response, the status outputs on every cycle, and that no protected record is ever lost. A frame
grant that meets a pixel fence still sets the model's shown buffers, because the buffers moved when the
frame was served, and a plane start of panes 0 to 2 that is not granted within 1,000 cycles is an error.

In the case of loads between back-to-back selections the host sends 400 selections, each in the cycle
its reply is seen or up to six cycles later. The loader asks again up to three cycles after each answer,
or after the read that the answer started, and a writer commits volumes meanwhile. Every load answer is checked against 11 + 3W cycles (Load answer
bound) and against one selection served at most while it waited. The longest wait seen, less the
writer term, is 11 cycles at every ring size, so the worst case of the bound is reached. The controller
without ``load_first`` answers no load until the host stops.

``make test-ring`` lints the controller with Verilator at ``RING_SLOTS`` 4, 6 and 377,
runs the testbench at the three sizes (100,000 random cycles at 4 and 6, 20,000 at 377), and runs the
six planted faults. At commit 9b1f2d8 all 12 checks passed, in 6 min 20 s.

Open items
----------

* The table takes two block RAMs, one per read. One could be saved by muxing the read address by the
  request to be served. Timing was checked out of context, not in the full design, where the block RAMs
  may be placed away from the controller.
* The random run at full size completes only a few loads, because a read is held for up to
  ``40 * RING_SLOTS`` cycles. The window and wrap cases at full size are covered by the directed tests.
* The testbench reads the controller's internal serve signals to order its reference model.
* The controller has no fence for the host selection. A selection still pending when the host
  crossing is reset (``xrst_sdram_ctrl``) would be served afterwards with no request outstanding.
  That fence rises only with rst_ctrl, and rst_ctrl comes only from the global reset, which resets
  clk_sdram and clears the pending selection at the same time (``reset_ctrl``), so the case cannot
  arise in the full design. A controller reused with a separately reset host side would need the
  fence.
* Writer requests rank first. A link stream of empty volumes (a start marker followed at once by another
  marker) makes the writer send a request every few cycles, each volume being aborted, and that can hold
  load requests and selections off for as long as it lasts. Volumes that carry data cannot.
