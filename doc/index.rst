=============
Umbrette-WOLA
=============

Umbrette-WOLA is the windowed overlap-add shaper and four-carrier up-converter
of an LTE/NR small cell's transmit front end, built in IHP SG13G2 at
122.88 MHz. It is documented in the following files:

* `Specification <specification.rst>`_: function, arithmetic, timing,
  floorplan, power grid, test and verification.
* `Interface <interface.rst>`_: ports and registers of both levels, protocols,
  resets and the outcome of meeting requests.
* `Integration notes <integration.rst>`_: what the chip provides around the
  block, and the hand-off views.
* `Design review <design_review.rst>`_: faults found in the architecture, their
  fixes and the runs that cover them.
* `Release notes <release_notes.rst>`_: the releases and what each changed,
  the notes to the README's results table, and the checks left out.
