# Merge tile of the 16-tile block: route settings as released
