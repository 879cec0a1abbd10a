The scg block
=============

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   eco
   design_review
   release_notes
