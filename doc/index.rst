The scg block
=============

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
   release_notes
