# release 1.0 adds nothing to the configuration shared with its derivative
