.. ============================================================================
.. index.rst : list of design documents
.. ============================================================================

=========================
mweru-bf Design Documents
=========================

The beamformer module returns four receive beams at 20 MS/s from an 8x8 tile of a matrix probe,
on an LFE5U-85F in CABGA554. Its design is described in the documents below, which are built to
HTML with make doc.

============================ ==========================================================================
Document                     Content
============================ ==========================================================================
`Specification`_             design, formats, event rules, latency, resets, clock crossings, derived
                             limits and interface timing budgets
`Interface`_                 ports, host protocol, register map, effect of writes, requests that meet
                             and host access during resets
`Pin and Bank Table`_        ball, bank and I/O standard of every port, generated with the LPF
`Floorplan`_                 quadrant plan and placement intent
`Design Review`_             review findings, fixes and covering tests
============================ ==========================================================================

.. _Specification: specification.html
.. _Interface: interface.html
.. _Pin and Bank Table: pins.html
.. _Floorplan: floorplan.html
.. _Design Review: design_review.html
