Catshark-BCC
============

Catshark-BCC is the four-channel laser beam-convergence and keystone corrector
of a head-up display controller, built on ASAP7 at 1.0 GHz.

.. toctree::
   :maxdepth: 1

   plan
   interface
   integration
   design_review
   release
