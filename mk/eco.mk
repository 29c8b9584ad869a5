# kit-update ECO on the frozen routed database
