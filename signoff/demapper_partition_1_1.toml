# release 1.1's own part of the partition's configuration
