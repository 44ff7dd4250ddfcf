# CLOCK WIRE MODEL
# Trunk nets are routed on Metal4 and Metal5 at double width, so their resistance is about half of those
# layers' in the platform's RC table (3.3E-04 per um), where the platform's clock model assumes 2.5E-03.
# Placement estimates of the clock use the trunk's wire.
set_wire_rc -clock -resistance 3.3E-04 -capacitance 1.5E-04
