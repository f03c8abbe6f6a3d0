# Setup repair after placement

# The stock flow repairs setup only after the clock tree. Wide selects, such as the label
# table's look-ups and the output queue's byte select, leave small cells driving long wires
# after global placement, so they are sized and buffered here already and placement is judged
# with them. Detailed placement then legalizes the changes.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
