models-1: Murphi models of the request protocol and the search pipeline
=======================================================================

``make model`` ran three verifiers (Rumur, gcc -O2 -mcx16, 8 threads):

=============================  ==========  ======  ========
Model                          States      Time    Result
=============================  ==========  ======  ========
protocol                       8,380,376   25 s    no error
pipeline, 1 position a slot    3,637,320   174 s   no error
pipeline, 2 positions a slot   3,544,226   151 s   no error
=============================  ==========  ======  ========

Before these clean runs the models found four faults in the rules as first
written, each now a rule of the specification and a test plan case:

* A two-slot search kept a receive already won by an older search in its
  running best, and took it again after the win left the six-slot record.
  A search that needs more slots while an older search of its list was in
  flight is now squashed and reissued.
* A squashed search released its context at once, a new search took it, and
  the squashed slot's fold wrote into the new search's running best. A
  squashed search now keeps its context until its slot in flight has passed
  cycle 12.
* A move write in a full ring left the head valid, so the walker could not
  pass it. The move write now advances head and tail together.
* A full ring of live entries asked for a move for ever and starved its
  list. A full ring now asks for a move only while it holds a retired
  position.

Broken versions (no claimed-winner skip, a five-slot record, no conflict
squash, an uncounted clear, busy answers without a result place, appends
granted before the room answer) each failed, so the checks have teeth. The
protocol model was cut down to finish inside five minutes; the
specification, section Model checking, says what the cut leaves out.
