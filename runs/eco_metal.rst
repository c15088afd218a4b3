==============
Metal-only ECO
==============

The metal-only stage changes connections on release 1.2's routed base and
nothing else. ``make eco-metal CHANGE=FILE METAL_BUILD=FOLDER`` runs it into
a folder of its own:

- ``scripts/fingerprint.py`` compares the base's DEF with
  ``flow/fingerprint_release12.txt`` and stops the stage if they differ.
- The patch session (``flow/eco_metal.tcl``) reads the base DEF, removes the
  fill, applies the change list, removes the wiring of every listed net and
  any net left without a pin, and fails if a cell changed or a net ends with
  two drivers or loads and no driver.
- The route session (``flow/eco_metal_route.tcl``) reads the patched DEF,
  turns every other signal and clock net into special wiring with its routed
  shapes, and routes only the listed nets, globally and then in detail.
- ``scripts/eco_metal_nets.py splice`` copies the listed nets' new wiring into
  the patched DEF. The finish session places the same fill as the base flow,
  checks the wiring and the router's rules over the whole design, and writes
  the final DEF, netlist and SPEF.
- ``scripts/eco_metal_nets.py compare`` checks every net, the supply wiring,
  the pins and every cell against the base, and fails if a net outside the
  list changed. The fingerprint is checked again on the result, and the GDS
  is merged as in the base flow.

On the base the stage takes about a minute: 65,789 nets are held as special
wiring, global routing of the listed nets takes 0.4 s and detailed routing
4 s, and most of the rest is the GDS merge.

A metal-only build is judged by ``signoff/prairie_cmb_metal.toml`` and
``signoff/prairie_cmb_metal_1600.toml``, which include the grade's locked
limits and freeze base layers, pins and outline against the base's routed
DEF. At 1.5 GHz ``make metal-case`` runs ``frozen``, ``equiv`` (against the
change's patched RTL, synthesized in the build folder), ``structure``,
``crossings``, ``placement``, ``routing``, ``grid``, the timing group,
``lvs`` and ``drc``; at 1.6 GHz ``frozen`` and the timing group. The bench and
the ``rtl`` check compare with the design's RTL, which a functional change no
longer matches, so they are not run on a metal-only build.

Test changes
============

Two change lists in ``tests/cases`` are built on the base, each into
``build/metal/NAME`` with its sign-off runs in ``build/signoff/metal_NAME``
and ``metal_NAME_1600``:

- ``eco_revision``: the revision field from 0x01 to 0x02. Bit 0's net moves
  from its tie-high to its tie-low cell, and bit 1's the other way. The
  patched RTL sets ``REVISION`` to 8'h02.
- ``eco_spare``: ``ID[15]`` comes from a spare flop of the register unit's
  cluster (``spare_registers_0_flop_clk_0``, on the free ``clk`` branch),
  which registers the XOR of the token and dropped-fill event registers
  through the cluster's spare XOR2. The patched RTL adds that register and
  puts its inverse on ``ID[15]``, since the flop has only ``QN``.
