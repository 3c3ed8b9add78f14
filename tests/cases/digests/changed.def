layout, changed
