set ::so::libs [list "cells.lib"]
set ::so::annotate "../activity/activity.tcl"
