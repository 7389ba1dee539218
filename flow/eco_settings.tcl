# Settings of the functional ECOs

# Setup margin of the repair before routing. The routed wires of the new cells took about 7 ps
# from the estimate on ECO 2, so the margin covers that and more.
set functional_eco_setup_margin 15.0
