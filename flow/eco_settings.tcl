# Settings of the functional ECOs

# Setup margin of the repair before routing. The routed wires of the new cells took about 7 ps
# from the estimate on ECO 2, so the margin covers that and more.
set functional_eco_setup_margin 15.0

# Rounds of sizing on the routed wires. The first round of ECO 1 on route-r6 took setup from
# -33.8 ps to -4.8 ps, and a round after it times the wires that the first one routed again.
set functional_eco_sizing_rounds 3
