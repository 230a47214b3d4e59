Placed timing fixes
===================

We took placed setup timing at SS from -36.9 ps to +8.8 ps by changes to the
RTL alone, and then looked at the clock tree. The placed figures come from
``make FLOW_THREADS=4 place`` (scan flops, clock gates, 5% OCV and 20 ps
uncertainty, ideal clocks, wires estimated from placement), the others from
``make FLOW_THREADS=4 cts``. The first run is on commit 1a39db2 and the last
on 6ee35c4.

Causes
------

- The placer's next room per queue added the slot read out of the queue as the
  carry into its 9-bit sum, and that read comes late from the bank busy flags
  through the reader. The sum is now formed with and without the read, and
  the read only selects.
- The arbiter decoded the hairpin length at the pin register and then ran it
  through a three-input sum for ``reserved`` and a second subtraction into the
  admission room. The credit decision then rippled through the +1 of
  ``promised`` into ``promised`` - ``D``. Every sum is now formed from
  registers, the length is taken off each outcome in parallel, and the read
  and the credit only select. Where an 11-bit count wraps, bit 11 of the 12-bit
  sum is flipped, so every register gets the value it had before.
- Head eligibility read the tag out by head index, subtracted it from the
  head's tag and compared with the in-flight count. The tracker now reads
  through the arbiter's own copy of the head index, and the tag out meets
  only narrow equality compares. The tag distance is below 16, so the low four
  bits are compared with the count and the upper bits with the head's, or one
  less where the low bits borrow.
- The hairpin framing check ran the length decode in series with the 64-bit
  keep compare. The SOP check and the check of later segments are now formed
  in parallel.
- The bypass FIFO entry gates opened with the key register's advance. The
  setup repair times a gate's enable against the tree still to come, and
  there these gates were its worst ends (-209 to -234 ps after its first pass)
  in every run we read, so it stopped that pass early. They now open from
  registers while a segment that may go to the FIFO waits with room.
- After the clock tree the two input slot gates at the ``nt_`` pins missed
  their enable check by up to 54.7 ps, since the enable was the transfer
  itself. They now open with ``nt_tready``, which comes from a register.

No pipeline stage moved, and the latency and throughput figures of the bench
are unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - 1a39db2 (ps)
     - 337c341 (ps)
     - 6ee35c4 (ps)
   * - ``u_placer.room[16]``
     - -36.9
     - +22.2
     - +24.1
   * - ``u_placer.room[17]``
     - -33.3
     - +23.7
     - +12.1
   * - ``u_arbiter.promised_over_depth[11]``
     - -5.4
     - +14.4
     - +5.0
   * - ``u_arbiter.admission_base[11]``
     - -5.2
     - +12.6
     - +2.4
   * - ``u_placer.held_desc[97]``
     - +2.8
     - +19.1
     - +11.0
   * - ``u_nt_ingress.released_before``
     - +4.0
     - +19.1
     - +16.9
   * - ``u_arbiter.eligible[0]`` .. ``[3]``
     - +4.0 to +4.2
     - +8.8 to +11.4
     - +2.3 to +6.6
   * - ``u_nt_ingress.flow_in_bypass``
     - +4.0
     - +19.4
     - +8.9
   * - ``u_loopback.second_ip_value[12]``
     - +4.6
     - +18.9
     - +9.8
   * - ``u_hp_ingress.error_flags[1]``
     - +5.2
     - +12.3
     - +19.3
   * - Worst slack, total negative slack
     - -36.9, -80.8
     - +8.8, 0.0
     - +2.3, 0.0

From the run on 337c341::

  worst slack max 8.8
  tns max 0.0
  Work on ends within reach took +0.06 % of area: 10 endpoints miss (88 before).
  Slack: worst -125.111 (-126.127 before)

That run has 120,221 placed cells (15.5% SLVT) and 37,354 flops, 24 more than
before for the copies of the head index. On 6ee35c4, after the slot gate
change, placement gives +2.3 ps worst and 0.0 total negative slack, with
119,672 cells (12.8% SLVT).

After the clock tree on 6ee35c4 the worst setup slack is -99.6 ps and the
total -892.1 ps, with hold at +5.8 ps::

  worst slack max -99.6
  tns max -892.1
  worst slack min 5.8

Nearly all of the miss lies on clock gate enables. The tree clocks a gate
up to 292 ps ahead of a register that drives its enable (475 ps at
``u_nt_ingress.tracked_before`` against 181 ps at a bypass FIFO entry gate).
Our own timing of the saved database gives -129.0 ps worst against the
stage's -99.6 ps, and ranks the ends as follows.

.. list-table::
   :header-rows: 1

   * - Ends after the clock tree
     - Slack (ps)
   * - Egress skid and output gates, write port held gate
     - -40 to -129
   * - ``u_nt_ingress.u_key_gate``
     - -95.9
   * - Queue head gates
     - -7.4 to -0.1
   * - Tracker tag updates, ``u_arbiter.eligible[2]``, hairpin input data
     - -5.7 to -0.9

The bench gave the same logs as on 1a39db2, in the simulator and in
Verilator, on 2a5efe3, 6b65627, 337c341 and 6ee35c4, and the placed netlists
of 337c341 and 6ee35c4 were proved equal to their RTL. The RTL of 1a39db2 was
proved equal to the placed netlist of 2a5efe3 (room, credits, first
eligibility change), and the RTL of 2a5efe3 equal to a netlist of the framing
and low-bit eligibility changes. The copies of the head index and the early
loads of the bypass entries and input slots are right only in reachable
states, and the proof against 1a39db2 gave no answer with them in. The
assertions ``tag_read_follows_head``, ``bypass_load_covers_write``,
``bypass_load_into_free`` and ``slot_load_into_free`` cover them in every
bench run, and each was seen to fail with its condition broken.

Open
----

- The placed figures are what the repair leaves, a few ps above zero, and
  show no margin for the clock tree. After the tree the clock gate enables
  above miss. The key register's gate opens with the pop, which waits on the
  route and the room. Opening it whenever the input FIFO holds a segment, with
  the pop selecting each register's input, cost 620 multiplexers and left
  those inputs at -7.0 ps after placement (-161 ps total), so that change was
  not kept. Routing was not run.
- The synthesis misses its clock by about 140 ps on its own estimate and then
  builds for a longer period, so the netlist moves with any small change and
  the repair decides the result. With the synthesis seed changed in a scratch
  copy (not part of the flow) the RTL placed at -87.6 ps on 6b65627 and at
  -122.7 ps on 337c341. The eligibility flags, the admission room and the
  tracker's search B into ``u_placer.held_desc`` missed in the first. In the
  second the repair's worst end was the gate of the new-traffic key register
  (``u_nt_ingress.u_key_gate``, -338 ps in its view).
- The repair's worst ends are now the egress skid gates (-138 ps in its view
  on 337c341, -178 ps on 6ee35c4).
