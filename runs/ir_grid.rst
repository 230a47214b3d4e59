Supply mesh and IR drop
=======================

The first whole sign-off run of the frozen RTL's layout read a static VSS drop
of 4.47% against the limit of 2.4%, at the west edge of the NW quadrant::

    fail drop/VSS: 4.4661 % (at most 2.4), 31.3 mV at u_nt_ingress.slot_keep[1][10]$_DFF_P_ (2.997, 223.02)

The nearest VSS bumps are 68 um (39.7, 164.7) and 87 um (89.7, 214.7) away,
because VDD and VSS alternate on the 50 um bump grid. The IR analysis was fed
at one point on each M9 strap under a bump, at the pad's centre.

Probes
------

We repeated the sign-off IR step of that run (its grid script, instance powers
and feed points, on the same database) with one change at a time. The resistance
changes stand in for a denser or wider mesh on those layers.

.. list-table::
   :header-rows: 1

   * - Probe
     - VSS drop
   * - as signed off, one point per strap
     - 4.47%
   * - five points per strap, 3 um apart along the pad
     - 3.11%
   * - five points, M8, M9 and V8 at half their resistance
     - 2.21%
   * - five points, M7 and V7 at half their resistance
     - 2.97%
   * - five points, M5, M6, V5 and V6 at half their resistance
     - 3.05%

A bump feeds the whole length of each strap under its 20 um pad, so feeding at
one point overstated the drop. Of the rest, the M8/M9 mesh carries most of the
drop from a bump to the far corner of a quadrant, and the M7 straps and the via
stacks below them little.

Change
------

- The grid stage writes feed points every 4 um along each M9 strap under a
  bump (five on a full pad), and `make power-sources` copies them into the
  sign-off file.
- The M8 and M9 straps are 1.9 um wide at a pitch of 6 um for each net
  (1.6 um at 10 um before). That is 1.98 times the metal per um of die, just
  under the 2 um width limit and with 1.1 um between a VDD and a VSS strap.
  Neither layer carries signals, so routing is not affected.

Result
------

On the second layout (commit c23c7b7, 554 feed points) the sign-off IR check,
run on its own with slack, electrical and clocks, read a static drop of 1.25%
on VDD and 1.45% on VSS at peak power, against 2.4%. At 1.25 times peak that is
about 1.8%, under the 3% of the specification. The first layout read 4.35% on
VSS in its complete whole run.

.. list-table::
   :header-rows: 1

   * - Layout
     - Mesh
     - Feed
     - VDD
     - VSS
   * - first (2a86996 flow)
     - M8/M9 1.6 um at 10 um
     - 64 points, one per strap at the pad centre
     - 2.16%
     - 4.35%
   * - second (c23c7b7)
     - M8/M9 1.9 um at 6 um
     - 554 points, every 4 um along each strap under a pad
     - 1.25%
     - 1.45%

Not checked: the current density of the mesh, which sign-off does not judge.
