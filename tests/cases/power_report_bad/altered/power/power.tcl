set ::so::libs [list "../../cells.lib"]
