# Before global routing: repair margins for the router's parasitics

# Global-route parasitics read slews about 5% below the extracted ones. In
# slice-route-4 a net at 319 ps here reached 335 ps at SS against 320 after
# routing, so the repair after global routing aims 10% below the limits. The
# margins are set here, not in config.mk, to leave the placement stage's
# repair as it was.
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN) 10
