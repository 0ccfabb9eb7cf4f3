# No frozen exceptions: read by the function checks of the ECO (make ci),
# which run before any layout exists.
