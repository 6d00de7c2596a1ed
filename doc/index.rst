.. ---------------------------------------------------------------------------
.. index.rst: Maas-Ymir TXS documentation contents
.. ---------------------------------------------------------------------------

=================================
Maas-Ymir TXS
=================================

Maas-Ymir TXS is the eCPRI uplink transmit sequencer of an O-RAN radio unit,
in ASAP7 at 983.04 MHz. The specification is also the plan, with its
floorplan, clocking and budgets. The interface document gives what is seen at
the ports and registers, and the design review keeps the failing cases found
in the plan with their fixes and tests. The integration notes describe the
hard macro and its views for the chip, and the idle power report gives the
standard-cell power of a downlink slot.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   offsets
   integration
   idle_power
