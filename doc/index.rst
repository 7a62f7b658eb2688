.. ============================================================================
.. index.rst  GROUSE-MLE document list
.. ============================================================================

####################
GROUSE-MLE Documents
####################

GROUSE-MLE is the VPLS MAC learning and lookup engine of the carrier access
chip. Its documents are listed below.

===================================  ===================================================================
Document                             Content
===================================  ===================================================================
GROUSE-MLE Block Specification       Function, table and hash, pipeline, learning, counts, sweep, events,
                                     ring protocol, clocks and resets, floorplan, power grid, clock
                                     structure, sizes and margins
GROUSE-MLE Interface Specification   Ports, registers, ring packets, results, events and ordering rules
GROUSE-MLE Design Review             Review findings with their fixes and the runs that cover them
GROUSE-MLE Integration Notes         Hand-off views, clocks, port budgets, resets, power pins, scan and
                                     the ring controller's rules
===================================  ===================================================================
