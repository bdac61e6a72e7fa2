# Global route preparation

# Aim hold repair further than after the tree, because routing and extraction take several picoseconds off hold
set ::env(HOLD_SLACK_MARGIN) $::env(GLOBAL_ROUTE_HOLD_MARGIN)
