Late changes of releases 1.3 and 1.4
====================================

Releases 1.3 and 1.4 were made as changes on the routed database of the level
before: an ECO that added ``STATUS`` bit 4 (``FIFO_FULL``) to the frozen layout
of release 1.2, then a spare base and a metal-only change that added bit 5
(``INPUT_HELD``). Since release 2.0 both bits are ordinary RTL, and every later
layout is built from ``rtl/`` in full, so nothing here is part of the build or
of ``make ci``.

The files stand here as they were at their releases. They run at those
releases' commits, where they lie at the paths given below:
``make release RELEASE=1.3`` checks out commit ``079777d`` and ``make release
RELEASE=1.4`` commit ``a15a7f0``, each with its own Makefile, design
descriptions and sign-off configurations.

.. table::

   =================================  =======  ================================  ============================================
   Here                               Release  Path at the release's commit      Content
   =================================  =======  ================================  ============================================
   ``fifo_full_rtl.patch``            1.3      ``eco/``                          ``STATUS`` bit 4, ``FIFO_FULL``
   ``fifo_full_bench.patch``          1.3      ``eco/``                          ``+test=fifo_full``
   ``fifo_full_probe.patch``          1.3      ``eco/``                          Gating probe for the bank's new request term
   ``input_held_rtl.patch``           1.4      ``eco/``                          ``STATUS`` bit 5, ``INPUT_HELD``
   ``input_held_bench.patch``         1.4      ``eco/``                          ``+test=input_held`` and ``+then=NAME``
   ``input_held_probe.patch``         1.4      ``eco/``                          Gating probe for the pixel input's hold terms
   ``flow/eco/``                      1.3      ``flow/eco/``                     ECO stages on the routed database
   ``flow/spare/``                    1.4      ``flow/spare/``                   Spare groups placed into release 1.3's layout
   ``flow/metal/``                    1.4      ``flow/metal/``                   Metal-only change on the spare base
   =================================  =======  ================================  ============================================

The mapped netlists of the metal-only change (``eco/mapped_p50.v.gz`` and
``eco/mapped_p60.v.gz`` at commit ``a15a7f0``) are generated files, written by
``flow/metal/map.tcl`` from the spare base's DEF, and are not kept here. The
ECO's netlist-update hook stands in ``tools/`` with the other files that name
the in-house tools.
