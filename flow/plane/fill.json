{
  "comment": "Fill of the partition. Spaces in um; the plan's Fill section gives each one's reason.",
  "grid": 0.005,
  "edge_space": 2.0,
  "pin_space": 3.0,
  "guard_slack": 1.0,
  "guard_space": 2.0,
  "guard_overlap": 0.5,
  "obstruction_space": 1.0,
  "partitions": [],
  "macro_layers": {
    "memory": [
      "Metal1",
      "Metal2",
      "Metal3",
      "Metal4"
    ]
  },
  "macro_space": {
    "memory": 1.0
  },
  "metal": {
    "Metal1": {
      "layer": 8,
      "space": 0.6,
      "tiles": [
        {
          "w": 3.0,
          "h": 3.0,
          "gap": 0.6
        },
        {
          "w": 4.0,
          "h": 1.0,
          "gap": 0.5
        },
        {
          "w": 1.0,
          "h": 1.0,
          "gap": 0.5
        }
      ]
    },
    "Metal2": {
      "layer": 10,
      "space": 0.45,
      "tiles": [
        {
          "w": 3.0,
          "h": 3.0,
          "gap": 0.45
        },
        {
          "w": 1.0,
          "h": 4.0,
          "gap": 0.45
        },
        {
          "w": 1.0,
          "h": 1.0,
          "gap": 0.45
        }
      ]
    },
    "Metal3": {
      "layer": 30,
      "space": 0.5,
      "tiles": [
        {
          "w": 3.0,
          "h": 3.0,
          "gap": 0.45
        },
        {
          "w": 4.0,
          "h": 1.0,
          "gap": 0.45
        },
        {
          "w": 1.0,
          "h": 1.0,
          "gap": 0.45
        }
      ]
    },
    "Metal4": {
      "layer": 50,
      "space": 0.6,
      "tiles": [
        {
          "w": 3.0,
          "h": 3.0,
          "gap": 0.6
        },
        {
          "w": 1.0,
          "h": 4.0,
          "gap": 0.5
        },
        {
          "w": 1.0,
          "h": 1.0,
          "gap": 0.5
        }
      ]
    },
    "Metal5": {
      "layer": 67,
      "space": 0.6,
      "tiles": [
        {
          "w": 3.0,
          "h": 3.0,
          "gap": 0.6
        },
        {
          "w": 4.0,
          "h": 1.0,
          "gap": 0.5
        },
        {
          "w": 1.0,
          "h": 1.0,
          "gap": 0.5
        }
      ]
    },
    "TopMetal1": {
      "layer": 126,
      "space": 3.0,
      "tiles": [
        {
          "w": 7.0,
          "h": 7.0,
          "gap": 3.0
        }
      ]
    },
    "TopMetal2": {
      "layer": 134,
      "space": 3.0,
      "tiles": [
        {
          "w": 10.0,
          "h": 10.0,
          "gap": 3.0,
          "px": 13.0,
          "py": 30.0,
          "oy": 9.5
        }
      ]
    }
  },
  "lanes": {
    "TopMetal2": [
      {
        "free": [
          30.0,
          9.5,
          19.5
        ]
      }
    ]
  },
  "cell_gds": "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
  "decap": {
    "sg13g2_fill_8": [
      "sg13g2_decap_8",
      "sg13g2_fill_1"
    ],
    "sg13g2_fill_4": [
      "sg13g2_decap_4"
    ]
  },
  "decap_metal1_space": 0.2,
  "rail_half_width": 0.22,
  "row_height": 3.78,
  "activ": {
    "cell_space": 1.1,
    "tile": {
      "w": 3.4,
      "h": 3.4,
      "gap": 1.6
    }
  },
  "cell_width": {
    "sg13g2_fill_8": 3.84,
    "sg13g2_fill_4": 1.92,
    "sg13g2_fill_1": 0.48,
    "sg13g2_decap_8": 3.36,
    "sg13g2_decap_4": 1.92
  }
}
