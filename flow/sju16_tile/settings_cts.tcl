# Merge tile of the 16-tile block: cts settings as released
