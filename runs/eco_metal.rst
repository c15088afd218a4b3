==============
Metal-only ECO
==============

The metal-only stage changes connections on a released routed base (release
1.2's first, release 1.3's now) and nothing else. ``make eco-metal CHANGE=FILE METAL_BUILD=FOLDER`` runs it into
a folder of its own:

- ``scripts/fingerprint.py`` compares the base's DEF with the release's
  fingerprint (``flow/fingerprint_release13.txt`` by default) and stops the
  stage if they differ.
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

Both were built on the clean build of release commit 69302ec, after its
release runs, with ``make metal-tests THREADS=8``:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``eco_revision``
     - ``eco_spare``
   * - nets of the change list
     - 4: two bit nets, and the two dangling tie nets, which lose their only
       pin and are removed
     - 6: both XOR inputs' nets, the new net to the flop, the two spares'
       tie nets and bit 7's net
   * - nets whose wiring changed (stage)
     - the same 4, no other
     - the same 6, no other
   * - ``nets_rerouted`` (sign-off, ``frozen``)
     - 2, the two bit nets; the removed nets had no wiring
     - 6
   * - ``cells_added``, ``_moved``, ``_resized``
     - 0, 0, 0
     - 0, 0, 0
   * - ``cells_removed`` (sign-off)
     - 2, the tie cells left with no connected pin
     - 1, bit 7's tie-low cell
   * - ``frozen``: base layers, pins, outline
     - 0 changes each, both grades
     - 0 changes each, both grades
   * - fingerprint of the result
     - equal to the base's
     - equal to the base's
   * - router violations, whole-design rule check
     - 0, 0
     - 0, 0
   * - ``equiv`` with the patched RTL
     - PASS, 10,920 registers
     - PASS, 10,921 registers, the spare flop paired with the new one
   * - ``make check-spares`` with the change list
     - PASS, revision field 00000010
     - PASS, 2 spares in use, bit 7 driven from logic
   * - setup at SS, 1.5 and 1.6 GHz
     - +55.9, +14.2 ps, as the base
     - +55.9, +14.2 ps, as the base
   * - hold at FF
     - +7.4 ps
     - +7.4 ps
   * - the new path
     - none
     - spare flop's ``D``: setup +463.9 and +422.2 ps, hold +35.6 ps at
       FF; the register that takes ``ID[15]``: setup +133.8 and +92.2 ps,
       on its path from the request word
   * - sign-off at 1.5 GHz
     - 17 checks passed, ``drc`` and ``lvs`` among them
     - 17 checks passed
   * - sign-off at 1.6 GHz
     - 9 checks passed (``frozen`` and timing)
     - 9 checks passed

Sign-off's ``nets_rerouted`` agrees with the stage's list once the nets that
the change removes are set aside: a net with no pin left has no wiring to
compare. ``cells_removed`` counts cells that have no connected pin in the
result's netlist; those cells are still placed, as ``base_layers`` and the
fingerprint show.

The views of each build were written by ``make eco-metal-views``. For
``eco_revision`` the LEF passes ``make check-lef`` against release 1.0's 827
pins, with its pins in another order than the base's LEF, and the four SDCs
are byte for byte the base's.

Bad inputs
==========

``make metal-bad`` ran on the same clean build after the test changes, and
the stage stopped on each:

- ``tests/cases/eco_bad_resize.txt`` asks to resize a spare. The base's
  fingerprint passed, and the patch session refused the list at its second
  line: ``'resize' refused: a metal-only change may not move, resize, add or
  remove a cell, only break and make connections``.
- A copy of the base's DEF with its first placed cell moved by one site
  (0.054 um). The fingerprint check stopped the stage before any session ran:
  ``row y 2.16 um differs (469 instances, the base 469)``.

On the release 1.3 base
=======================

Release 1.3 is a new base with its own fingerprint
(``flow/fingerprint_release13.txt``), which ``make eco-metal`` now checks by
default. Its spares are named by cluster, so ``eco_spare`` uses the XOR2 and
the ``clk`` flop of cluster 2 (``spare_c2_xor2_0``, ``spare_c2_flop_clk_0``),
next to the revision cells and the registers unit's event registers, and
``eco_bad_resize`` names a spare of the same cluster. Both changes and both
bad inputs ran again on the clean build of release commit 5f2da9f, after its
release runs, with ``make metal-tests THREADS=4`` and ``make metal-bad``:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``eco_revision``
     - ``eco_spare``
   * - nets of the change list, and nets whose wiring changed (stage)
     - 4 and the same 4
     - 6 and the same 6
   * - ``nets_rerouted`` (sign-off, ``frozen``)
     - 2
     - 6
   * - ``cells_added``, ``_moved``, ``_resized``; ``cells_removed``
     - 0, 0, 0; 2
     - 0, 0, 0; 1, bit 7's tie-low cell
   * - ``frozen``: base layers, pins, outline
     - 0 changes each, both grades
     - 0 changes each, both grades
   * - ``equiv`` with the patched RTL
     - PASS, 10,920 registers
     - PASS, 10,921 registers, the spare flop paired with the new one
   * - ``make check-spares`` with the change list
     - PASS, revision field 00000010
     - PASS, 2 spares in use, bit 7 driven from logic
   * - setup at SS, 1.5 and 1.6 GHz; hold at FF
     - +43.9, +11.1 ps; +6.5 ps
     - +43.6, +11.1 ps; +6.5 ps
   * - the new path
     - none
     - spare flop's ``D``: setup +551.7 and +412.4 ps, hold +37.7 ps at FF; the register that takes ``ID[15]``: setup +93.0 and +51.3 ps, on its path from the request word
   * - sign-off at 1.5 GHz and at 1.6 GHz
     - 17 and 9 checks passed
     - 17 and 9 checks passed

Both changes met timing at both grades on the recovered base: the paths
through their spares and the register that takes ``ID[15]`` keep more than the
recovery's 31.25 ps at 625 ps. ``make metal-bad`` stopped the stage on both
bad inputs again: the resize list at its second line (``'resize' refused: a
metal-only change may not move, resize, add or remove a cell, only break and
make connections``), and the base with one cell moved at the fingerprint
(``row y 2.16 um differs (483 instances, the base 483)``). The sign-off reports
are in ``signoff/metal13_*.txt``.

What is not checked
===================

- The scratch session routes the changed nets without timing. Their slack is
  seen only in the sign-off runs afterwards.
- Held nets become special wiring, which keeps each layer's spacing but not
  the wider rule of the clock nets. The router found no violation in the
  whole design after each change, and sign-off's routing check holds those
  nets to the LEF spacing too, so the wider rule near a rerouted net is not
  checked.
- The bench and the ``rtl`` check were not run on the two test changes,
  since their function differed from the design's RTL. Equivalence with the
  patched RTL stood in, and neither test change was simulated. Release 1.4
  runs both on its own change (section Release 1.4).
- The stage ran at eight threads in the release build, since ``make
  metal-tests THREADS=8`` overrides the stage's own four. Both change lists
  were also built at four threads on the working build of the same base, and
  gave the same DEF byte for byte. Other lists were not tried at both counts.

Release 1.4
===========

Release 1.4 is the first release built with the stage, on the release 1.3
base (``release14.rst``). Its change list holds both cases of the test
changes, a revision move and spare flops and gates in register paths of the
registers unit, so the test changes and their patched RTL are retired, with
the metal-only sign-off configurations: a metal-only release is now signed
off under the grade's own configuration with ``[frozen]``, and with the
bench and ``rtl`` check on the design's RTL, which is the release's.

``make metal-bad`` on the working build of the release stopped the stage on
all three bad inputs:

- ``tests/cases/eco_bad_resize.txt``: ``line 2: 'resize' refused: a
  metal-only change may not move, resize, add or remove a cell``.
- The base with one cell moved by 54 nm: ``DIFFERS row y 2.16 um differs``
  and ``FINGERPRINT FAIL``, before any change was applied.
- A checkout without the base's release commit (``make base-missing``, with
  a commit of zeros): ``base: this checkout does not hold release commit
  0000000..., so the release 1.3 base can't be built``, with no base folder
  made.
