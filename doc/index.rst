TRAMMEL-SRCH
============

TRAMMEL-SRCH is the idle-mode quick-paging wake searcher of a cdma2000 handset modem, built as one flat IHP SG13G2 block, ``trammel_srch``, at 117.96 MHz. This manual specifies the block, its ports and its search arithmetic, and gives the notes for its integration, its verification and the review of its plan.

.. toctree::
   :maxdepth: 2

   specification
   interface
   search
   integration
   verification
   design_review
   release
